library (tiny_fast) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_voltage : 0.77 ;
  cell (tiny) {
    area : 4.6656 ;
    pin (a) {
      direction : input ;
      capacitance : 0.5 ;
    }
    pin (y) {
      direction : output ;
      timing () {
        related_pin : "a" ;
        timing_sense : negative_unate ;
        cell_rise (scalar) { values ("15") ; }
        cell_fall (scalar) { values ("15") ; }
        rise_transition (scalar) { values ("10") ; }
        fall_transition (scalar) { values ("10") ; }
      }
    }
  }
}
