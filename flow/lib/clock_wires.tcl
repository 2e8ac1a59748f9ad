# Clock nets are routed on M4 and up, so their estimate takes M5's resistance, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5
