module sni_lane_walker
  import sni_lane_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         iq_valid,
  input  logic [2:0]   iq_kind,
  input  logic [3:0]   iq_ctx,
  input  logic [15:0]  iq_handle,
  input  logic [255:0] iq_data,
  input  logic [5:0]   iq_count,
  output logic [1:0]   iq_credit,
  input  logic         iq_open_valid,
  input  logic [3:0]   iq_open_ctx,
  input  logic [15:0]  iq_open_handle,

  output logic         close_done,
  output logic [3:0]   close_done_ctx,

  output logic         nm_valid,
  output logic [3:0]   nm_ctx,
  output logic [255:0] nm_data,
  output logic [5:0]   nm_count,
  output logic         rec_valid,
  output logic [3:0]   rec_ctx,
  output logic         rec_slot,
  output logic [15:0]  rec_handle,
  output logic [7:0]   rec_status,
  input  logic         name_ready,

  output logic         ev_record
);

  logic         accept;
  logic         hold;

  logic         open_valid;
  logic [3:0]   open_ctx;
  logic [15:0]  open_handle;

  logic         head_valid;
  logic         head_data;
  logic [3:0]   head_ctx;
  logic [255:0] head_bytes;
  logic [5:0]   head_count;
  logic [31:0]  head_tail;
  logic [1:0]   head_close;
  logic         head_noctx;
  logic [15:0]  head_handle;

  logic [3:0]   stage_ctx;
  logic         chunk_valid;
  logic         chunk_data;
  logic [3:0]   chunk_ctx;
  logic [255:0] chunk_bytes;
  logic [5:0]   chunk_count;
  logic [23:0]  chunk_offset;
  logic         chunk_bad;
  logic [1:0]   chunk_close;
  logic         chunk_noctx;
  logic [15:0]  chunk_handle;

  sni_lane_walk_queue #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .iq_valid    (iq_valid),
    .iq_kind     (iq_kind),
    .iq_ctx      (iq_ctx),
    .iq_handle   (iq_handle),
    .iq_data     (iq_data),
    .iq_count    (iq_count),
    .iq_credit   (iq_credit),
    .iq_open_valid  (iq_open_valid),
    .iq_open_ctx    (iq_open_ctx),
    .iq_open_handle (iq_open_handle),
    .open_valid  (open_valid),
    .open_ctx    (open_ctx),
    .open_handle (open_handle),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_ctx    (head_ctx),
    .head_bytes  (head_bytes),
    .head_count  (head_count),
    .head_tail   (head_tail),
    .head_close  (head_close),
    .head_noctx  (head_noctx),
    .head_handle (head_handle),
    .head_take   (accept)
  );

  sni_lane_walk_strip #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_strip (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .advance      (accept),
    .open_valid   (open_valid),
    .open_ctx     (open_ctx),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ctx     (head_ctx),
    .head_bytes   (head_bytes),
    .head_count   (head_count),
    .head_tail    (head_tail),
    .head_close   (head_close),
    .head_noctx   (head_noctx),
    .head_handle  (head_handle),
    .stage_ctx    (stage_ctx),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_ctx    (chunk_ctx),
    .chunk_bytes  (chunk_bytes),
    .chunk_count  (chunk_count),
    .chunk_offset (chunk_offset),
    .chunk_bad    (chunk_bad),
    .chunk_close  (chunk_close),
    .chunk_noctx  (chunk_noctx),
    .chunk_handle (chunk_handle)
  );

  sni_lane_walk_parse #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_parse (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .accept         (accept),
    .name_ready     (name_ready),
    .hold           (hold),
    .open_valid     (open_valid),
    .open_ctx       (open_ctx),
    .open_handle    (open_handle),
    .stage_ctx      (stage_ctx),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data),
    .chunk_ctx      (chunk_ctx),
    .chunk_bytes    (chunk_bytes),
    .chunk_count    (chunk_count),
    .chunk_offset   (chunk_offset),
    .chunk_bad      (chunk_bad),
    .chunk_close    (chunk_close),
    .chunk_noctx    (chunk_noctx),
    .chunk_handle   (chunk_handle),
    .close_done     (close_done),
    .close_done_ctx (close_done_ctx),
    .nm_valid       (nm_valid),
    .nm_ctx         (nm_ctx),
    .nm_data        (nm_data),
    .nm_count       (nm_count),
    .rec_valid      (rec_valid),
    .rec_ctx        (rec_ctx),
    .rec_slot       (rec_slot),
    .rec_handle     (rec_handle),
    .rec_status     (rec_status),
    .ev_record      (ev_record)
  );

endmodule
