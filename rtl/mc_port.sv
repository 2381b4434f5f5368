// ============================================================================
// mc_port.sv : AHB-Lite slave port facing one main core
// ============================================================================

module mc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // main-core pins
  input  logic [31:0] mc_haddr,
  input  logic [1:0]  mc_htrans,
  input  logic        mc_hwrite,
  input  logic [2:0]  mc_hsize,
  input  logic [2:0]  mc_hburst,
  input  logic [3:0]  mc_hprot,
  input  logic [31:0] mc_hwdata,
  output logic [31:0] mc_hrdata,
  output logic        mc_hready,
  output logic        mc_hresp,

  // input register, tapped by the recorder and the crossbar
  output logic [31:0] rec_haddr,
  output logic [1:0]  rec_htrans,
  output logic        rec_hwrite,
  output logic [2:0]  rec_hsize,
  output logic [2:0]  rec_hburst,
  output logic [3:0]  rec_hprot,
  output logic [31:0] rec_hwdata,

  // request to the arbiter and the crossbar
  output logic        req_valid,
  output logic [1:0]  req_target,
  output logic [31:0] req_haddr,
  output logic        req_hwrite,
  output logic [2:0]  req_hsize,
  output logic [3:0]  req_hprot,
  input  logic        grant,

  // response routed back by the crossbar
  input  logic        rsp_valid,
  input  logic        rsp_hready,
  input  logic        rsp_hresp,
  input  logic [31:0] rsp_hrdata
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] DATA    = 2'd2;
  localparam logic [1:0] ERROR   = 2'd3;

  logic [1:0]  state_q;
  logic        hready_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        accept;
  logic        mapped;
  logic [1:0]  target;
  logic [3:0]  region;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign region = mc_haddr[31:28];

  always_comb begin
    mapped = 1'b1;
    target = 2'd0;
    case (region)
      4'h0:    target = 2'd0;
      4'h2:    target = 2'd1;
      4'h4:    target = 2'd2;
      default: mapped = 1'b0;
    endcase
  end

  // hready_q is 1 only in IDLE, so it alone qualifies a new address phase
  assign accept = hready_q & mc_htrans[1];

  // ==========================================================================
  // Input register, loaded every cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    rec_haddr  <= mc_haddr;
    rec_htrans <= mc_htrans;
    rec_hwrite <= mc_hwrite;
    rec_hsize  <= mc_hsize;
    rec_hburst <= mc_hburst;
    rec_hprot  <= mc_hprot;
    rec_hwdata <= mc_hwdata;
  end

  // ==========================================================================
  // Accepted request
  // ==========================================================================

  // Held apart from the input register, which follows the core's next
  // address phase while this request waits for its slot.
  always_ff @(posedge clk) begin
    if (accept) begin
      req_target <= target;
      req_haddr  <= mc_haddr;
      req_hwrite <= mc_hwrite;
      req_hsize  <= mc_hsize;
      req_hprot  <= mc_hprot;
    end
  end

  assign req_valid = (state_q == REQUEST) & ~grant;

  // ==========================================================================
  // Transfer state and output register
  // ==========================================================================

  logic [1:0]  state_next;
  logic        hready_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;

  always_comb begin
    state_next  = state_q;
    hready_next = hready_q;
    hresp_next  = hresp_q;
    hrdata_next = hrdata_q;
    case (state_q)
      IDLE: begin
        hrdata_next = '0;
        if (accept && mapped) begin
          state_next  = REQUEST;
          hready_next = 1'b0;
          hresp_next  = 1'b0;
        end else if (accept) begin
          state_next  = ERROR;
          hready_next = 1'b0;
          hresp_next  = 1'b1;
        end else begin
          hready_next = 1'b1;
          hresp_next  = 1'b0;
        end
      end

      REQUEST: begin
        if (grant) begin
          state_next = DATA;
        end
      end

      DATA: begin
        if (rsp_valid) begin
          hready_next = rsp_hready;
          hresp_next  = rsp_hresp;
          if (rsp_hready && !req_hwrite) begin
            hrdata_next = rsp_hrdata;
          end
          if (rsp_hready) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next  = IDLE;
        hready_next = 1'b1;
        hresp_next  = 1'b1;
      end
    endcase
  end

  // The request state feeds the arbiter, which loads the target ports, so it
  // takes the synchronous copy of the reset. The core's pins take the
  // asynchronous one and go to 0 as soon as the reset pin falls.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hready_q <= 1'b0;
      hresp_q  <= 1'b0;
      hrdata_q <= '0;
    end else begin
      hready_q <= hready_next;
      hresp_q  <= hresp_next;
      hrdata_q <= hrdata_next;
    end
  end

  assign mc_hready = hready_q;
  assign mc_hresp  = hresp_q;
  assign mc_hrdata = hrdata_q;

endmodule
