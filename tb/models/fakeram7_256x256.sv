module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];
  logic [255:0] stuck_mask;
  logic [255:0] stuck_value;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // planted fault
  initial begin
    string target;
    int bit_index;
    int bit_value;
    stuck_mask = '0;
    stuck_value = '0;
    bit_index = 0;
    bit_value = 1;
    if ($value$plusargs("sram_fault=%s", target) && contains($sformatf("%m"), target)) begin
      void'($value$plusargs("sram_fault_bit=%d", bit_index));
      void'($value$plusargs("sram_fault_val=%d", bit_value));
      stuck_mask[bit_index] = 1'b1;
      stuck_value[bit_index] = bit_value[0];
      $display("%m: bit %0d of every read stuck at %0d", bit_index, bit_value);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_value;
    end
  end

endmodule
