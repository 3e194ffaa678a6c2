module sni_lane_buffer
  import sni_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   in_valid,
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic [SIDE_BITS-1:0]   in_side,
  output logic                   head_valid,
  output logic [BEAT_BITS-1:0]   head_data,
  output logic [SIDE_BITS-1:0]   head_side,
  input  logic                   head_pop
);

  localparam int DEPTH = LANE_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][BEAT_BITS-1:0] store_data;
  logic [DEPTH-1:0][SIDE_BITS-1:0] store_side;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pull;

  // an arriving beat passes straight through when the buffer is empty
  assign empty = count == '0;
  assign head_valid = !empty || in_valid;
  assign head_data = empty ? in_data : store_data[read_pointer];
  assign head_side = empty ? in_side : store_side[read_pointer];
  assign push = in_valid && !(empty && head_pop);
  assign pull = head_pop && !empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pull) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pull);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      store_data[write_pointer] <= in_data;
      store_side[write_pointer] <= in_side;
    end
  end

endmodule
