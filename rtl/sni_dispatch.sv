module sni_dispatch (
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,
  input  logic [1:0]                                  read_valid,
  input  logic [3:0]                                  read_lane,
  input  logic [2*sni_pkg::BEAT_BITS-1:0]             read_data,
  input  logic [2*sni_pkg::SIDE_BITS-1:0]             read_side,
  input  logic [sni_pkg::LANES-1:0]                   bypass,
  input  logic [sni_pkg::BEAT_BITS-1:0]               beat_data,
  input  logic [sni_pkg::SIDE_BITS-1:0]               beat_side,
  output logic [sni_pkg::LANES-1:0]                   disp_valid,
  output logic [sni_pkg::LANES*sni_pkg::BEAT_BITS-1:0] disp_data,
  output logic [sni_pkg::LANES*sni_pkg::SIDE_BITS-1:0] disp_side
);

  import sni_pkg::*;

  // register stages on each bus, for a farthest lane about 200 um from the banks
  localparam int STAGES = 1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 from_bank0;
    logic                 from_bank1;
    logic                 from_pass;
    logic                 source_valid;
    logic [BEAT_BITS-1:0] source_data;
    logic [SIDE_BITS-1:0] source_side;
    logic                 stage_valid [STAGES+1];
    logic [BEAT_BITS-1:0] stage_data [STAGES+1];
    logic [SIDE_BITS-1:0] stage_side [STAGES+1];

    // at most one source carries a beat for a lane in a cycle
    assign from_bank0 = read_valid[0] & (read_lane[1:0] == 2'(l));
    assign from_bank1 = read_valid[1] & (read_lane[3:2] == 2'(l));
    assign from_pass = bypass[l];
    assign source_valid = from_bank0 | from_bank1 | from_pass;
    assign source_data = ({BEAT_BITS{from_bank0}} & read_data[BEAT_BITS-1:0])
                       | ({BEAT_BITS{from_bank1}} & read_data[2*BEAT_BITS-1:BEAT_BITS])
                       | ({BEAT_BITS{from_pass}} & beat_data);
    assign source_side = ({SIDE_BITS{from_bank0}} & read_side[SIDE_BITS-1:0])
                       | ({SIDE_BITS{from_bank1}} & read_side[2*SIDE_BITS-1:SIDE_BITS])
                       | ({SIDE_BITS{from_pass}} & beat_side);

    assign stage_valid[0] = source_valid;
    assign stage_data[0] = source_data;
    assign stage_side[0] = source_side;

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
      logic                 gclk_stage;
      logic                 valid_q;
      logic [BEAT_BITS-1:0] data_q;
      logic [SIDE_BITS-1:0] side_q;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= stage_valid[s-1];
        end
      end

      sni_clock_gate u_stage_gate (
        .clk(core_clk),
        .en(stage_valid[s-1]),
        .test_en(scan_en),
        .gclk(gclk_stage)
      );

      always_ff @(posedge gclk_stage) begin
        data_q <= stage_data[s-1];
        side_q <= stage_side[s-1];
      end

      assign stage_valid[s] = valid_q;
      assign stage_data[s] = data_q;
      assign stage_side[s] = side_q;
    end

    assign disp_valid[l] = stage_valid[STAGES];
    assign disp_data[BEAT_BITS*l +: BEAT_BITS] = stage_data[STAGES];
    assign disp_side[SIDE_BITS*l +: SIDE_BITS] = stage_side[STAGES];
  end

endmodule
