// Two-entry input queue with its head in a register

module sq_input_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] second_data;
  logic             load_head_from_input;
  logic             load_head_from_second;
  logic             load_second;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign head_valid = (count != 2'd0);

  // entry moves
  assign load_head_from_input = push && ((count == 2'd0) || ((count == 2'd1) && pop));

  assign load_head_from_second = pop && (count == 2'd2);

  assign load_second = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));

  always_ff @(posedge clk) begin
    if (load_head_from_input) begin
      head_data <= push_data;
    end else if (load_head_from_second) begin
      head_data <= second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      second_data <= push_data;
    end
  end

endmodule
