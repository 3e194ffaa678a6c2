module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  int stuck_address;

  // a gate-level netlist renames the instances inside a flattened level (\g_bank1[3].u_bank1_data.u_macro,
  // u_g_bank1[3]...), so the target's names are looked for in order, each anywhere after the last
  function automatic bit names_in_order(string path, string target);
    int from;
    int start;
    from = 0;
    start = 0;
    if (target.len() == 0) return 1'b0;
    for (int i = 0; i <= target.len(); i++) begin
      if (i == target.len() || target[i] == ".") begin
        string name;
        bit found;
        name = target.substr(start, i - 1);
        found = 1'b0;
        for (int j = from; j + name.len() <= path.len(); j++) begin
          if (path.substr(j, j + name.len() - 1) == name) begin
            from = j + name.len();
            found = 1'b1;
            break;
          end
        end
        if (!found) return 1'b0;
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // a target that starts at the testbench top is a whole path, so that an instance whose names
  // recur inside a longer path (u_bank0 in u_lane0.g_bank0[0].u_bank0_data) can be chosen alone
  function automatic bit is_target(string path, string target);
    int top_end;
    top_end = 0;
    while (top_end < path.len() && path[top_end] != ".")
      top_end++;
    if (target.len() > top_end && target.substr(0, top_end) == path.substr(0, top_end))
      return target == path;
    return names_in_order(path, target);
  endfunction

  // planted fault
  initial begin
    string target;
    int bit_index;
    int bit_value;
    stuck_mask = '0;
    stuck_value = '0;
    stuck_address = -1;
    bit_index = 0;
    bit_value = 1;
    if ($value$plusargs("sram_fault=%s", target) && is_target($sformatf("%m"), target)) begin
      void'($value$plusargs("sram_fault_bit=%d", bit_index));
      void'($value$plusargs("sram_fault_val=%d", bit_value));
      void'($value$plusargs("sram_fault_addr=%d", stuck_address));
      stuck_mask[bit_index] = 1'b1;
      stuck_value[bit_index] = bit_value[0];
      if (stuck_address < 0)
        $display("%m: bit %0d of every read stuck at %0d", bit_index, bit_value);
      else
        $display("%m: bit %0d of every read of address %0d stuck at %0d", bit_index, stuck_address, bit_value);
    end
  end

  // masked write, sampled on the rising edge and stored on the falling edge
  // so that a read on the same edge sees the old row even when the two clocks
  // are gated apart and their edges are evaluated in either order
  logic        write_pending;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always @(posedge wclk) begin
    write_pending <= wen_in;
    write_addr <= waddr_in;
    write_data <= wdata_in;
    write_mask <= wmask_in;
  end

  always @(negedge wclk) begin
    if (write_pending === 1'b1) begin
      mem[write_addr] <= (mem[write_addr] & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (stuck_address < 0 || int'(raddr_in) == stuck_address)
        rdata_out <= (mem[raddr_in] & ~stuck_mask) | stuck_value;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
