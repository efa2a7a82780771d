// AHB-Lite slave of the register port
//
// A NONSEQ or SEQ transfer is checked in its first data phase cycle: a word access is handed to
// the register bridge and the data phase is stretched until the bridge answers, and any other
// size or alignment gets the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait
// OKAY. The internal reset follows hresetn through a synchronizer when it falls and at once when
// it rises, because the rise is already synchronous to hclk and the first transfer after it must
// be seen.
module dwp_ahb_slave (
  input  logic                hclk,
  input  logic                hresetn,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  output logic                irq,

  // register bridge
  output logic                hrst_n,
  output logic                host_start,
  output logic [13:0]         host_addr,
  output logic                host_write,
  output logic [31:0]         host_wdata,
  input  logic                host_done,
  input  logic                host_error,
  input  logic [31:0]         host_rdata,

  // engine interrupt, from a register on the engine clock
  input  logic                irq_any
);

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_CHECK,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  logic         hresetn_sync;
  bus_state_t   state_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic [15:0]  address_q;
  logic         write_q;
  logic [2:0]   size_q;
  logic         irq_sync;
  logic         irq_q;
  logic         address_phase;
  logic         transfer;
  logic         word_access;

  // internal reset
  dwp_sync u_hresetn_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign hrst_n = hresetn || hresetn_sync;

  // bus handshake
  assign address_phase = (state_q == BUS_READY || state_q == BUS_ERROR_END) && ahb_hready;
  assign transfer = ahb_hsel && ahb_htrans[1];
  assign word_access = size_q == 3'b010 && address_q[1:0] == 2'b00;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state_q <= BUS_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        BUS_READY, BUS_ERROR_END: begin
          if (address_phase) begin
            hresp_q <= 1'b0;
            hreadyout_q <= !transfer;
            state_q <= transfer ? BUS_CHECK : BUS_READY;
          end
        end
        BUS_CHECK: begin
          if (word_access) begin
            state_q <= BUS_WAIT;
          end else begin
            hresp_q <= 1'b1;
            state_q <= BUS_ERROR;
          end
        end
        BUS_WAIT: begin
          if (host_done && host_error) begin
            hresp_q <= 1'b1;
            state_q <= BUS_ERROR;
          end else if (host_done) begin
            hreadyout_q <= 1'b1;
            state_q <= BUS_READY;
          end
        end
        BUS_ERROR: begin
          hreadyout_q <= 1'b1;
          state_q <= BUS_ERROR_END;
        end
        default: state_q <= BUS_READY;
      endcase
    end
  end

  // address phase and read data
  always_ff @(posedge hclk) begin
    if (address_phase && transfer) begin
      address_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  // The read data is held on the engine side until the request falls, so it is stable here.
  always_ff @(posedge hclk) begin
    if (state_q == BUS_WAIT && host_done)
      hrdata_q <= host_rdata;
  end

  assign host_start = state_q == BUS_CHECK && word_access;
  assign host_addr = address_q[15:2];
  assign host_write = write_q;
  assign host_wdata = ahb_hwdata;

  // interrupt
  dwp_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_any),
    .q   (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n)
      irq_q <= 1'b0;
    else
      irq_q <= irq_sync;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign irq = irq_q;

endmodule
