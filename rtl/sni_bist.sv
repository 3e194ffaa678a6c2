module sni_bist #(
  parameter int MACROS = 1,
  parameter int DATA_BITS = 64,
  parameter int ADDR_BITS = 7,
  parameter logic [MACROS*4-1:0] MACRO_ADDR_BITS = {MACROS{4'(ADDR_BITS)}},
  parameter logic [MACROS-1:0] MACRO_MASKED = '0,
  parameter logic [MACROS*10-1:0] MACRO_DATA_BITS = {MACROS{10'(DATA_BITS)}}
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        done,
  output logic [MACROS-1:0]           fail,
  output logic [MACROS-1:0]           bist_ren,
  output logic [MACROS-1:0]           bist_wen,
  output logic [ADDR_BITS-1:0]        bist_addr,
  output logic [DATA_BITS-1:0]        bist_wdata,
  output logic [DATA_BITS-1:0]        bist_wmask,
  input  logic [MACROS*DATA_BITS-1:0] rdata
);

  localparam int CHUNK_BITS = 16;
  localparam int CHUNKS = (DATA_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam bit MASK_PASS = MACRO_MASKED != '0;
  localparam logic [3:0] LAST_STEP = MASK_PASS ? 4'd15 : 4'd11;
  localparam logic [3:0] FIRST_MASK_STEP = 4'd12;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // march element table
  // steps 0 to 5 run March C- on a solid background, 6 to 11 on a checkerboard,
  // and 12 to 15 check the bit write mask of the masked macros.
  // code: {down, two_ops, read, even, odd, mask_even, mask_odd, checker}
  function automatic logic [7:0] march_code(input logic [3:0] step, input logic second);
    logic [7:0] code;
    case ({step, second})
      {4'd0, 1'b0}: code = 8'b0_0_0_00_11_0;
      {4'd1, 1'b0}: code = 8'b0_1_1_00_11_0;
      {4'd1, 1'b1}: code = 8'b0_1_0_11_11_0;
      {4'd2, 1'b0}: code = 8'b0_1_1_11_11_0;
      {4'd2, 1'b1}: code = 8'b0_1_0_00_11_0;
      {4'd3, 1'b0}: code = 8'b1_1_1_00_11_0;
      {4'd3, 1'b1}: code = 8'b1_1_0_11_11_0;
      {4'd4, 1'b0}: code = 8'b1_1_1_11_11_0;
      {4'd4, 1'b1}: code = 8'b1_1_0_00_11_0;
      {4'd5, 1'b0}: code = 8'b0_0_1_00_11_0;
      {4'd6, 1'b0}: code = 8'b0_0_0_01_11_1;
      {4'd7, 1'b0}: code = 8'b0_1_1_01_11_1;
      {4'd7, 1'b1}: code = 8'b0_1_0_10_11_1;
      {4'd8, 1'b0}: code = 8'b0_1_1_10_11_1;
      {4'd8, 1'b1}: code = 8'b0_1_0_01_11_1;
      {4'd9, 1'b0}: code = 8'b1_1_1_01_11_1;
      {4'd9, 1'b1}: code = 8'b1_1_0_10_11_1;
      {4'd10, 1'b0}: code = 8'b1_1_1_10_11_1;
      {4'd10, 1'b1}: code = 8'b1_1_0_01_11_1;
      {4'd11, 1'b0}: code = 8'b0_0_1_01_11_1;
      {4'd12, 1'b0}: code = 8'b0_0_0_00_11_0;
      {4'd13, 1'b0}: code = 8'b0_0_0_11_10_0;
      {4'd14, 1'b0}: code = 8'b0_1_1_10_11_0;
      {4'd14, 1'b1}: code = 8'b0_1_0_00_01_0;
      {4'd15, 1'b0}: code = 8'b0_0_1_10_11_0;
      default: code = 8'b0_0_0_00_00_0;
    endcase
    return code;
  endfunction

  logic                 running;
  logic [3:0]           step;
  logic                 second;
  logic [ADDR_BITS-1:0] address;
  logic [2:0]           drain;

  logic [7:0] code;
  logic       step_down;
  logic       step_two_ops;
  logic       op_read;
  logic       data_even;
  logic       data_odd;
  logic       last_op;
  logic       last_address;
  logic [7:0] next_code;

  assign code = march_code(step, second);
  assign step_down = code[7];
  assign step_two_ops = code[6];
  assign op_read = code[5];
  assign data_even = code[4] ^ (code[0] & address[0]);
  assign data_odd = code[3] ^ (code[0] & address[0]);
  assign last_op = !step_two_ops || second;
  assign last_address = step_down ? (address == '0) : (address == '1);
  assign next_code = march_code(step + 4'd1, 1'b0);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 4'd0;
      second <= 1'b0;
      address <= '0;
      drain <= 3'd0;
      done <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= step_down ? address - 1'b1 : address + 1'b1;
        end else if (step == LAST_STEP) begin
          running <= 1'b0;
        end else begin
          step <= step + 4'd1;
          address <= next_code[7] ? '1 : '0;
        end
      end
    end else if (start && !done && step == 4'd0) begin
      running <= 1'b1;
    end else if (step != 4'd0 && !done) begin
      drain <= drain + 3'd1;
      done <= drain == DRAIN_CYCLES;
    end
  end

  // macro enables
  logic [MACROS-1:0] macro_active;

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      logic [3:0] depth_bits;
      depth_bits = MACRO_ADDR_BITS[i*4 +: 4];
      macro_active[i] = running && (step < FIRST_MASK_STEP || MACRO_MASKED[i]);
      for (int b = 0; b < ADDR_BITS; b++) begin
        if (b >= int'(depth_bits) && address[b]) begin
          macro_active[i] = 1'b0;
        end
      end
    end
  end

  // macro side registers
  logic wdata_even;
  logic wdata_odd;
  logic wmask_even;
  logic wmask_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ren <= '0;
      bist_wen <= '0;
      bist_addr <= '0;
      wdata_even <= 1'b0;
      wdata_odd <= 1'b0;
      wmask_even <= 1'b0;
      wmask_odd <= 1'b0;
    end else begin
      bist_ren <= op_read ? macro_active : '0;
      bist_wen <= op_read ? '0 : macro_active;
      bist_addr <= address;
      wdata_even <= data_even;
      wdata_odd <= data_odd;
      wmask_even <= code[2];
      wmask_odd <= code[1];
    end
  end

  assign bist_wdata = {(DATA_BITS / 2){wdata_odd, wdata_even}};
  assign bist_wmask = {(DATA_BITS / 2){wmask_odd, wmask_even}};

  // expected data, aligned with the read data
  // one copy per macro keeps the fanout of each small
  logic [MACROS-1:0] check_read;
  logic [MACROS-1:0] expect_even;
  logic [MACROS-1:0] expect_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= '0;
      expect_even <= '0;
      expect_odd <= '0;
    end else begin
      check_read <= bist_ren;
      expect_even <= {MACROS{wdata_even}};
      expect_odd <= {MACROS{wdata_odd}};
    end
  end

  // compare, one flop per 16-bit chunk
  logic [MACROS*CHUNKS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          logic [CHUNK_BITS-1:0] difference;
          for (int b = 0; b < CHUNK_BITS; b++) begin
            int index;
            index = c * CHUNK_BITS + b;
            if (index < DATA_BITS && index < int'(MACRO_DATA_BITS[i*10 +: 10])) begin
              difference[b] = rdata[i*DATA_BITS + index] ^ (b[0] ? expect_odd[i] : expect_even[i]);
            end else begin
              difference[b] = 1'b0;
            end
          end
          mismatch[i*CHUNKS + c] <= check_read[i] && (difference != '0);
        end
      end
    end
  end

  // sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        if (mismatch[i*CHUNKS +: CHUNKS] != '0) begin
          fail[i] <= 1'b1;
        end
      end
    end
  end

endmodule
