// AHB-Lite register slave on the fabric clock.
module rmh_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,               // rst_fabric_n as received

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,              // bit 0 only tells SEQ from NONSEQ
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core-side register access
  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        status_ready,
  input  logic        status_busy
);

  // ADDRESS PHASE
  // The capture registers have no reset. AHB-Lite masters drive IDLE during
  // reset, so they clear themselves, and a transfer taken in the release
  // cycles of the reset synchronizer is kept and carried out afterwards.
  logic        take;
  logic [1:0]  took;                        // takes on the last two edges
  logic        held_valid;
  logic [11:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;

  assign take = ahb_hready && ahb_hsel && ahb_htrans[1];

  // AHB-Lite releases its reset synchronously to the bus clock, so the
  // received reset may clear the take history and set ready directly.
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n)
      took <= 2'b00;
    else
      took <= {took[0], take};
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      held_valid <= ahb_hsel && ahb_htrans[1];
      held_addr  <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size  <= ahb_hsize;
    end
  end

  // DECODE
  logic [6:0] index;
  logic       aligned;
  logic       in_map;
  logic       is_status;
  logic       is_writable;
  logic       is_counter;
  logic       bad;

  assign index       = held_addr[8:2];
  assign aligned     = held_size == 3'd2 && held_addr[1:0] == 2'd0;
  assign in_map      = held_addr[11:9] == 3'd0;
  assign is_status   = in_map && index == 7'd1;
  assign is_writable = in_map && (index == 7'd0 || index[6:3] == 4'b0001);
  assign is_counter  = in_map && (index[6:5] == 2'b10 || index == 7'd96 || index == 7'd97);
  assign bad         = !aligned || !(is_writable || is_status || is_counter)
                       || (held_write && !is_writable);

  // DATA PHASE
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] wdata_q;
  logic        pending;
  logic        finish;

  assign pending = held_valid && !hreadyout_q && state == IDLE;
  assign finish  = (pending && !bad && is_status) || state == ERROR
                   || (state == ACCESS && access_done && !access_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      hresp_q  <= 1'b0;
      hrdata_q <= '0;
      wdata_q  <= '0;
    end else if (ahb_hready) begin
      state    <= IDLE;
      hresp_q  <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            if (bad) begin
              hresp_q <= 1'b1;
              state   <= ERROR;
            end else if (is_status) begin
              hrdata_q <= {30'd0, status_busy, status_ready};
            end else begin
              wdata_q <= ahb_hwdata;
              state   <= ACCESS;
            end
          end
        end
        ACCESS: begin
          if (access_done) begin
            if (access_error) begin
              hresp_q <= 1'b1;
              state   <= ERROR;
            end else begin
              hrdata_q <= held_write ? 32'd0 : access_rdata;
              state    <= IDLE;
            end
          end
        end
        default: state <= IDLE;                 // second cycle of ERROR
      endcase
    end
  end

  // READY
  // Set by the received reset, and not by the synchronized one, because it
  // must fall for a transfer taken while the slave is still held in reset.
  // It then stays low for three cycles, which covers the synchronizer's
  // release even with a late first stage.
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n)      hreadyout_q <= 1'b1;
    else if (!rst_n)     hreadyout_q <= !(take || |took);
    else if (ahb_hready) hreadyout_q <= !take;
    else if (finish)     hreadyout_q <= 1'b1;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  assign access_valid = state == ACCESS;
  assign access_write = held_write;
  assign access_index = index;
  assign access_wdata = wdata_q;

endmodule
