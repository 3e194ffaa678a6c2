module sni_lane_walk_table #(
  parameter int HEADER = 4,
  parameter int LENGTH_AT = 2,
  parameter int TAIL = 3,
  parameter bit RECORD = 1'b0
) (
  input  logic [8*(TAIL+32)-1:0] window,
  input  logic [5:0]             count,
  output logic [32*8-1:0]        step,
  output logic [32*8-1:0]        quarter,
  output logic [32*4-1:0]        follow,
  output logic [31:0]            ending
);

  // step codes: a position below 128, or one of two marks
  localparam logic [7:0] BEYOND = 8'h80;
  localparam logic [7:0] BAD = 8'hc0;
  localparam logic [7:0] HANDSHAKE = 8'd22;

  // next header from every complete header position
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [15:0] length;
      logic [8:0]  reach;
      length = {window[8*(p+LENGTH_AT) +: 8], window[8*(p+LENGTH_AT+1) +: 8]};
      reach = 9'(p + HEADER) + {1'b0, length[7:0]};
      if (p >= int'(count)) begin
        step[8*p +: 8] = 8'(p);
      end else if (RECORD && (window[8*p +: 8] != HANDSHAKE)) begin
        step[8*p +: 8] = BAD;
      end else if ((length[15:8] != 8'd0) || (reach[8:7] != 2'd0)) begin
        step[8*p +: 8] = BEYOND;
      end else begin
        step[8*p +: 8] = {1'b0, reach[6:0]};
      end
    end
  end

  // headers are at least four bytes long, so a chain visits at most two positions of a quarter
  always_comb begin
    for (int e = 0; e < 32; e++) begin
      logic [7:0] hop;
      hop = step[8*e +: 8];
      quarter[8*e +: 8] = hop;
      for (int k = e; k < 8*(e/8) + 8; k++) begin
        if (hop == 8'(k)) begin
          quarter[8*e +: 8] = step[8*k +: 8];
        end
      end
    end
  end

  // successor inside the same quarter, and where a chain ends
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0] hop;
      hop = step[8*p +: 8];
      follow[4*p +: 4] = {(hop[7:3] == 5'(p / 8)) && (hop != 8'(p)), hop[2:0]};
      ending[p] = hop[7] || (hop[6:0] >= 7'(count));
    end
  end

endmodule
