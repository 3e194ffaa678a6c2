// a test double of the lane, which answers every open beat with one record named after its handle
module sni_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [sni_lane_pkg::SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [sni_lane_pkg::SCAN_CHAINS_LANE-1:0] scan_out,
  input  logic         disp_valid,
  input  logic [255:0] disp_data,
  input  logic [63:0]  disp_side,
  output logic         disp_credit,
  output logic         res_valid,
  output logic         res_seq,
  output logic         res_record,
  output logic [3:0]   res_ctx,
  output logic         res_slot,
  output logic [255:0] res_data,
  output logic [31:0]  res_meta,
  input  logic         res_grant,
  input  logic         slot_free,
  input  logic [3:0]   slot_free_ctx,
  input  logic         lreg_valid,
  input  logic         lreg_write,
  input  logic [5:0]   lreg_addr,
  input  logic [31:0]  lreg_wdata,
  output logic [31:0]  lreg_rdata,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [9:0]   bist_fail
);

  localparam int CONTEXTS = sni_lane_pkg::CONTEXTS;

  assign scan_out = '0;
  assign lreg_rdata = '0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;

  int          fill;
  int          name_length;
  int          beats;
  logic [15:0] opens [$];
  logic        busy [16];
  logic        grant_q;
  int          credits;
  int          word;
  int          words;
  logic [15:0] handle;
  logic [3:0]  ctx;
  bit          active;

  bit carry;

  initial begin
    if (!$value$plusargs("name_length=%d", name_length)) name_length = 40;
    carry = $test$plusargs("carry");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill = 0;
      disp_credit <= 1'b0;
      res_valid <= 1'b0;
      res_seq <= 1'b0;
      grant_q <= 1'b0;
      credits = 4;
      active = 0;
      opens.delete();
      for (int c = 0; c < 16; c++) busy[c] = 0;
    end else begin
      // input buffer, drained every cycle
      disp_credit <= fill > 0;
      if (fill > 0) fill--;
      if (disp_valid) begin
        if (fill >= sni_pkg::LANE_CREDITS) $error("beat without a credit");
        fill++;
        beats++;
        if (disp_side[56]) opens.push_back(disp_side[15:0]);
      end

      if (slot_free) busy[slot_free_ctx] = 0;

      // result transfers, name words and then the record, one a cycle while a credit is left
      grant_q <= res_grant;
      if (grant_q) credits++;
      res_valid <= 1'b0;
      if (!active && opens.size() > 0) begin
        int free;
        free = -1;
        for (int c = CONTEXTS - 1; c >= 0; c--) if (!busy[c]) free = c;
        if (free >= 0) begin
          handle = opens.pop_front();
          ctx = 4'(free);
          busy[free] = 1;
          word = 0;
          // with +carry the record brings the name's last word
          words = (name_length + 31) / 32 - ((carry && name_length > 0) ? 1 : 0);
          active = 1;
        end
      end
      if (active && credits > 0) begin
        res_valid <= 1'b1;
        res_seq <= ~res_seq;
        res_ctx <= ctx;
        res_slot <= 1'b1;
        if (word < words) begin
          int count;
          count = (word == words - 1) ? name_length - 32 * word : 32;
          res_record <= 1'b0;
          for (int k = 0; k < 32; k++) res_data[8*k +: 8] <= 8'(handle[7:0] + 32 * word + k);
          res_meta <= {23'd0, 3'(word), 6'(count)};
        end else begin
          res_record <= 1'b1;
          for (int k = 0; k < 32; k++) res_data[8*k +: 8] <= 8'(handle[7:0] + 32 * word + k);
          res_meta <= {8'(name_length), 8'h01, handle};
        end
        word++;
        credits--;
        if (word > words) active = 0;
      end
    end
  end

endmodule
