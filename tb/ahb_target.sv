// ============================================================================
// ahb_target.sv : AHB-Lite target model with a protocol checker
// ============================================================================
`timescale 1ns/1ps

module ahb_target (
  input  logic        clk,
  input  logic [1:0]  id,
  input  logic        core_reset,
  input  logic        core_rst_n,
  input  logic        checks_on,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  output logic        hready,
  output logic        hresp,
  output logic [31:0] hrdata
);

  localparam logic [1:0] NONSEQ = 2'd2;

  // settings, written by the testbench
  int wait_min = 0;
  int wait_max = 0;

  // results
  int unsigned errors    = 0;
  int          print_limit = 10;

  initial
    void'($value$plusargs("print_limit=%d", print_limit));
  int unsigned transfers = 0;
  int unsigned writes    = 0;

  logic [31:0] mem [logic [29:0]];
  logic [31:0] seed;
  logic        busy;
  logic        d_write;
  logic        d_error;
  logic [31:0] d_addr;
  logic [2:0]  d_size;
  int          waits_left;
  int          error_stage;
  logic [3:0]  code;

  // previous cycle's outputs of the port
  logic [31:0] p_haddr;
  logic        p_hwrite;
  logic [2:0]  p_hsize;
  logic [2:0]  p_hburst;
  logic [3:0]  p_hprot;
  logic [31:0] p_hwdata;
  logic [1:0]  p_htrans;
  realtime     open_time;
  bit          hold_exempt;

  function automatic logic [31:0] rnd();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= print_limit)
      $display("ERROR %0t tgt%0d: %s", $realtime, id, what);
  endtask

  function automatic logic [31:0] lane_mask(input logic [1:0] a, input logic [2:0] s);
    case (s)
      3'd0:    return 32'h0000_00FF << (8 * a);
      3'd1:    return 32'h0000_FFFF << (8 * {a[1], 1'b0});
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  initial begin
    seed        = 32'h9E37_79B9 + 32'(id) * 32'h0001_0001;
    busy        = 1'b0;
    waits_left  = 0;
    error_stage = 0;
    hready      = 1'b1;
    hresp       = 1'b0;
    hrdata      = '0;
    hold_exempt = 1'b1;
    code        = id == 2'd0 ? 4'h0 : id == 2'd1 ? 4'h2 : 4'h4;
  end

  // ==========================================================================
  // Target behaviour
  // ==========================================================================
  always begin
    logic        ready_now;
    logic [29:0] w;
    @(posedge clk);
    ready_now = hready;

    // a port with no open data phase may clear its outputs in a core reset
    if (!busy && (core_reset || !core_rst_n))
      hold_exempt = 1'b1;

    // protocol checks on the cycle that ends here
    if (checks_on) begin
      if (htrans == 2'd1 || htrans == 2'd3)
        fail($sformatf("htrans %0d, only IDLE and NONSEQ are allowed", htrans));
      if (htrans == NONSEQ) begin
        if (hburst != 3'd0)
          fail($sformatf("hburst %0d, only SINGLE is allowed", hburst));
        if (hsize > 3'd2)
          fail($sformatf("hsize %0d wider than the bus", hsize));
        if ((hsize == 3'd1 && haddr[0]) || (hsize == 3'd2 && haddr[1:0] != 2'b00))
          fail($sformatf("unaligned address %h size %0d", haddr, hsize));
        if (haddr[31:28] != code)
          fail($sformatf("address %h does not belong to this target", haddr));
        if (!ready_now)
          fail("address phase while the data phase is stalled");
        if (core_reset)
          fail("new address phase while the core domain is in reset");
      end else if (!hold_exempt) begin
        if ({haddr, hwrite, hsize, hburst, hprot} != {p_haddr, p_hwrite, p_hsize, p_hburst, p_hprot})
          fail($sformatf("address or control changed outside an address phase: haddr %h->%h",
                         p_haddr, haddr));
        // write data may follow its address phase by one cycle, as AHB drives it
        if (hwdata != p_hwdata && p_htrans != NONSEQ)
          fail($sformatf("hwdata changed inside a data phase or while idle: %h->%h", p_hwdata, hwdata));
      end
    end
    {p_haddr, p_hwrite, p_hsize, p_hburst, p_hprot, p_hwdata, p_htrans} =
      {haddr, hwrite, hsize, hburst, hprot, hwdata, htrans};
    if (htrans == NONSEQ)
      hold_exempt = 1'b0;
    else if (core_reset && !busy)
      hold_exempt = 1'b1;

    // data phase that ends here
    if (busy && ready_now) begin
      if (d_write && !d_error) begin
        w = d_addr[31:2];
        if (!mem.exists(w))
          mem[w] = '0;
        mem[w] = (mem[w] & ~lane_mask(d_addr[1:0], d_size)) | (hwdata & lane_mask(d_addr[1:0], d_size));
        writes++;
      end
      busy = 1'b0;
    end

    // address phase that ends here
    if (htrans == NONSEQ && ready_now) begin
      busy        = 1'b1;
      open_time   = $realtime;
      d_write     = hwrite;
      d_addr      = haddr;
      d_size      = hsize;
      d_error     = haddr[27:20] == 8'hEE;
      waits_left  = wait_min + (wait_max > wait_min ? int'(rnd() % (wait_max - wait_min + 1)) : 0);
      error_stage = 0;
      transfers++;
    end

    #0.5;
    hrdata = rnd();
    if (!busy) begin
      hready = 1'b1;
      hresp  = 1'b0;
    end else if (waits_left > 0) begin
      waits_left--;
      hready = 1'b0;
      hresp  = 1'b0;
    end else if (d_error && error_stage == 0) begin
      error_stage = 1;
      hready = 1'b0;
      hresp  = 1'b1;
    end else begin
      hready = 1'b1;
      hresp  = d_error;
      if (!d_write && !d_error) begin
        w = d_addr[31:2];
        hrdata = mem.exists(w) ? mem[w] : {w[13:0], 2'b01, ~w[13:0], 2'b10};
      end
    end
  end

  // ==========================================================================
  // Data phase outputs must not move between clock edges
  // ==========================================================================
  always @(haddr or hwrite or hsize or hburst or hprot)
    if (checks_on && busy)
      fail($sformatf("address or control moved during an open data phase: haddr %h", haddr));

  always @(hwdata)
    if (checks_on && busy && $realtime != open_time)
      fail($sformatf("hwdata moved during an open data phase: %h", hwdata));

endmodule
