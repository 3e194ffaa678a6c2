module sni_seg_in (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          bist_hold,
  input  logic                          seg_valid,
  output logic                          seg_ready,
  input  logic [sni_pkg::BEAT_BITS-1:0] seg_data,
  input  logic [sni_pkg::SIDE_BITS-1:0] seg_side,
  output logic                          beat_valid,
  output logic [1:0]                    beat_lane,
  output logic [sni_pkg::BEAT_BITS-1:0] beat_data,
  output logic [sni_pkg::SIDE_BITS-1:0] beat_side,
  input  logic                          beat_stall,
  output logic                          ev_seg_beat,
  output logic                          ev_rule_drop
);

  import sni_pkg::*;

  logic                 skid_full;
  logic [BEAT_BITS-1:0] skid_data;
  logic [SIDE_BITS-1:0] skid_side;
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic [SIDE_BITS-1:0] in_side;
  logic                 accept;
  logic                 out_load;
  logic                 in_load;
  logic                 in_fill;
  logic                 skid_fill;
  logic                 in_move;
  logic                 gclk_skid;
  logic                 gclk_in;
  logic                 gclk_out;

  // handshake
  // seg_ready is the inverse of the skid flop, gated so that it drops with the reset
  assign seg_ready = ~skid_full & core_rst_n & ~bist_hold;
  assign accept = seg_valid & seg_ready;

  assign out_load = ~beat_valid | ~beat_stall;
  assign in_load = ~in_valid | out_load;
  assign in_fill = in_load & (skid_full | accept);
  // the skid loads whenever it is free and the input register holds, so that its gate enable
  // does not wait for seg_valid's input delay; skid_full alone says whether it holds a beat
  assign skid_fill = ~in_load & seg_ready;
  assign in_move = in_valid & out_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_full <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      if (in_load) begin
        in_valid <= skid_full | accept;
        skid_full <= 1'b0;
      end else if (accept) begin
        skid_full <= 1'b1;
      end
    end
  end

  // input and skid registers
  sni_clock_gate u_skid_gate (
    .clk(core_clk),
    .en(skid_fill),
    .test_en(scan_en),
    .gclk(gclk_skid)
  );

  always_ff @(posedge gclk_skid) begin
    skid_data <= seg_data;
    skid_side <= seg_side;
  end

  sni_clock_gate u_in_gate (
    .clk(core_clk),
    .en(in_fill),
    .test_en(scan_en),
    .gclk(gclk_in)
  );

  always_ff @(posedge gclk_in) begin
    in_data <= skid_full ? skid_data : seg_data;
    in_side <= skid_full ? skid_side : seg_side;
  end

  // stream rule checks
  logic [15:0] handle;
  logic [31:0] sequence_number;
  logic [5:0]  length;
  logic        first;
  logic        last;
  logic        open;
  logic        close;
  logic        control;
  logic        form_ok;
  logic        continues;
  logic        pass;
  logic        segment_open;
  logic [15:0] segment_handle;
  logic [31:0] segment_next;

  assign handle = in_side[SIDE_HANDLE_LSB +: 16];
  assign sequence_number = in_side[SIDE_SEQ_LSB +: 32];
  assign length = in_side[SIDE_LEN_LSB +: 6];
  assign first = in_side[SIDE_FIRST];
  assign last = in_side[SIDE_LAST];
  assign open = in_side[SIDE_OPEN];
  assign close = in_side[SIDE_CLOSE];
  assign control = open | close;

  always_comb begin
    form_ok = (in_side[SIDE_BITS-1:SIDE_RESERVED_LSB] == '0) & (length <= 6'd32);
    if (control) begin
      form_ok = form_ok & first & last & (length == 6'd0) & ~(open & close);
    end else begin
      form_ok = form_ok & (length != 6'd0) & (last | (length == 6'd32));
    end
  end

  assign continues = segment_open & (handle == segment_handle) & (sequence_number == segment_next);
  assign pass = form_ok & (first | continues);

  // a dropped beat that is not a segment's last leaves segment_open low, so the
  // rest of its segment fails the continuation test and is dropped as well
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      segment_open <= 1'b0;
    end else if (in_move) begin
      segment_open <= pass & ~last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_move) begin
      segment_handle <= handle;
      segment_next <= sequence_number + 32'd32;
    end
  end

  // output register and lane select
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else if (out_load) begin
      beat_valid <= in_valid & pass;
    end
  end

  sni_clock_gate u_out_gate (
    .clk(core_clk),
    .en(in_move & pass),
    .test_en(scan_en),
    .gclk(gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    beat_data <= in_data;
    beat_side <= in_side;
    beat_lane <= handle[1:0] ^ handle[3:2] ^ handle[5:4] ^ handle[7:6] ^ handle[9:8] ^ handle[11:10] ^ handle[13:12] ^ handle[15:14];
  end

  // counter events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_seg_beat <= 1'b0;
      ev_rule_drop <= 1'b0;
    end else begin
      ev_seg_beat <= accept;
      ev_rule_drop <= in_move & ~pass;
    end
  end

endmodule
