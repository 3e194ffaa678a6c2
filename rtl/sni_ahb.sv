module sni_ahb
  import sni_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_rst_n,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR
  } state_t;

  state_t      state;
  logic        core_up;
  logic        ack_seen;
  logic [11:0] core_addr;
  logic        core_write;
  logic        scratch_pending;
  logic [31:0] scratch;

  // crossing inputs, no reset so that they follow the core through a fabric reset
  sni_sync u_core_state_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  sni_sync u_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(xfer_ack),
    .q(ack_seen)
  );

  // address phase decode
  logic        accept;
  logic        size_ok;
  logic        fabric_page;
  logic [31:0] fabric_rdata;
  logic        ready_q;

  // no transfer is taken while the fabric side is in reset, so wait states cover the synchronizer
  assign hreadyout = ready_q && hresetn;

  assign accept = hsel && hready && htrans[1];
  assign size_ok = hsize == 3'b010;
  assign fabric_page = haddr[11:6] == 6'd0;

  always_comb begin
    case ({haddr[11:2], 2'b00})
      REG_ID: fabric_rdata = ID_VALUE;
      REG_CORE_STATE: fabric_rdata = {31'd0, core_up};
      REG_SCRATCH: fabric_rdata = scratch_pending ? hwdata : scratch;
      default: fabric_rdata = '0;
    endcase
  end

  // scratch register, written in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      scratch <= '0;
    end else if (scratch_pending) begin
      scratch <= hwdata;
    end
  end

  // address held for a core access
  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      core_addr <= {haddr[11:2], 2'b00};
      core_write <= hwrite;
    end
  end

  // transfer control
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ready_q <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      scratch_pending <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          scratch_pending <= 1'b0;
          if (accept && (!size_ok || (!fabric_page && !core_up))) begin
            state <= ERROR;
            ready_q <= 1'b0;
            hresp <= 1'b1;
          end else if (accept && fabric_page) begin
            ready_q <= 1'b1;
            hrdata <= hwrite ? '0 : fabric_rdata;
            scratch_pending <= hwrite && haddr[5:2] == REG_SCRATCH[5:2];
          end else if (accept) begin
            state <= CORE;
            ready_q <= 1'b0;
          end else begin
            ready_q <= 1'b1;
          end
        end

        CORE: begin
          if (xfer_req && ack_seen) begin
            state <= IDLE;
            xfer_req <= 1'b0;
            ready_q <= 1'b1;
            hrdata <= core_write ? '0 : xfer_rdata;
          end else if (!core_up) begin
            state <= ERROR;
            xfer_req <= 1'b0;
            hresp <= 1'b1;
          end else if (!xfer_req && !ack_seen) begin
            xfer_req <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // held request, no reset: the core side samples it only after the request. The enable is made of
  // flops alone, because hresetn falls asynchronously and would let each field load on its own.
  always_ff @(posedge hclk) begin
    if (state == CORE && !xfer_req && !ack_seen && core_up) begin
      xfer_addr <= core_addr;
      xfer_write <= core_write;
      xfer_wdata <= hwdata;
    end
  end

endmodule
