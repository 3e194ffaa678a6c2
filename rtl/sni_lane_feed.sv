module sni_lane_feed
  import sni_pkg::*;
  import sni_lane_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // entry from the trimmer
  input  logic                         trim_valid,
  input  logic [2:0]                   trim_kind,
  input  logic [CTX_BITS-1:0]          trim_ctx,
  input  logic [15:0]                  trim_handle,
  input  logic [5:0]                   trim_count,
  input  logic [4:0]                   trim_shift,
  input  logic [BEAT_BITS-1:0]         trim_data,
  input  logic                         trim_claim,
  input  logic                         trim_open,

  // held open from the context stage
  input  logic                         side_open,
  input  logic [CTX_BITS-1:0]          side_open_ctx,
  input  logic [15:0]                  side_open_handle,

  // entry from the drain, data from the window read
  input  logic                         drain_valid,
  input  logic [2:0]                   drain_kind,
  input  logic [CTX_BITS-1:0]          drain_ctx,
  input  logic [5:0]                   drain_count,
  input  logic [4:0]                   drain_shift,
  input  logic                         drain_bank,
  input  logic                         drain_claim,
  input  logic [2*BEAT_BITS-1:0]       window_data,

  // credit state
  output logic                         credit_one,
  output logic                         credit_spare,
  output logic                         busy,
  output logic                         draining,

  // in-order queue
  output logic                         iq_valid,
  output logic [2:0]                   iq_kind,
  output logic [CTX_BITS-1:0]          iq_ctx,
  output logic [15:0]                  iq_handle,
  output logic [BEAT_BITS-1:0]         iq_data,
  output logic [5:0]                   iq_count,
  input  logic [1:0]                   iq_credit,

  // open beside the port
  output logic                         iq_open_valid,
  output logic [CTX_BITS-1:0]          iq_open_ctx,
  output logic [15:0]                  iq_open_handle
);

  // credits for the queue entries
  localparam int CREDIT_BITS = $clog2(IQ_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_BITS'(IQ_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(trim_claim) - CREDIT_BITS'(drain_claim) + CREDIT_BITS'(iq_credit);
    end
  end

  assign credit_one = credits != '0;
  assign credit_spare = credits > CREDIT_BITS'(2);

  // a trimmer entry that meets a drain or parked entry waits here one cycle instead of stalling the
  // trimmer or falling back to the window, and the drain leaves the next cycle free for it
  logic                park_valid;
  logic [2:0]          park_kind;
  logic [CTX_BITS-1:0] park_ctx;
  logic [15:0]         park_handle;
  logic [5:0]          park_count;
  logic [4:0]          park_shift;
  logic [BEAT_BITS-1:0] park_data;
  logic                park_load;

  assign park_load = trim_valid && (drain_valid || park_valid);
  assign busy = drain_valid || park_valid;
  assign draining = drain_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (park_load) begin
      park_kind <= trim_kind;
      park_ctx <= trim_ctx;
      park_handle <= trim_handle;
      park_count <= trim_count;
      park_shift <= trim_shift;
      park_data <= trim_data;
    end
  end

  // source select, the drain entry was reserved first and a parked entry goes ahead of the trimmer
  logic [BEAT_BITS-1:0]   staged;
  logic [BEAT_BITS-1:0]   source;
  logic [4:0]             shift;
  logic [2*BEAT_BITS-1:0] rotate_wide;

  assign staged = park_valid ? park_data : trim_data;

  // bytes below the shift come from the next row, in the other bank
  always_comb begin
    for (int i = 0; i < BEAT_BITS / 8; i++) begin
      if (!drain_valid) begin
        source[8*i +: 8] = staged[8*i +: 8];
      end else if (5'(i) >= drain_shift) begin
        source[8*i +: 8] = window_data[BEAT_BITS*drain_bank + 8*i +: 8];
      end else begin
        source[8*i +: 8] = window_data[BEAT_BITS*(!drain_bank) + 8*i +: 8];
      end
    end
  end
  assign shift = drain_valid ? drain_shift : park_valid ? park_shift : trim_shift;
  assign rotate_wide = {source, source} >> (8 * shift);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      iq_valid <= 1'b0;
    end else begin
      iq_valid <= drain_valid || park_valid || trim_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_valid) begin
      iq_kind <= drain_kind;
      iq_ctx <= drain_ctx;
      iq_count <= drain_count;
    end else if (park_valid) begin
      iq_kind <= park_kind;
      iq_ctx <= park_ctx;
      iq_count <= park_count;
    end else begin
      iq_kind <= trim_kind;
      iq_ctx <= trim_ctx;
      iq_count <= trim_count;
    end
    iq_handle <= park_valid ? park_handle : trim_handle;
    iq_data <= rotate_wide[BEAT_BITS-1:0];
  end

  // an open needs no entry, so the port stays free for a parked or drain entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      iq_open_valid <= 1'b0;
    end else begin
      iq_open_valid <= trim_open || side_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (trim_open) begin
      iq_open_ctx <= trim_ctx;
      iq_open_handle <= trim_handle;
    end else if (side_open) begin
      iq_open_ctx <= side_open_ctx;
      iq_open_handle <= side_open_handle;
    end
  end

  // The assertions below judge only states reached through a reset, because the lane's reset can start
  // released at power-up. The flag has an initial value and drives nothing else.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the context stage sends a held open only when no open can reach the port in the same cycle
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(trim_open && side_open));
    end
  end

  // the drain never meets a parked entry
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(drain_valid && park_valid));
    end
  end

endmodule
