// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table written by trace_chains.py for the netlist under test
  `include "scan_chains.svh"

  // Sequence lengths
  // The random part is over twice the longest chain, so a chain up to twice its listed length is
  // still found and reported.
  localparam int PORTS         = 16;
  localparam int RANDOM_CYCLES = 2 * LONGEST + 128;
  localparam int FLUSH_CYCLES  = LONGEST + 16;
  localparam int TAIL_CYCLES   = LONGEST + 16;
  localparam int ZEROS_START   = RANDOM_CYCLES;
  localparam int ONES_START    = ZEROS_START + FLUSH_CYCLES;
  localparam int TAIL_START    = ONES_START + FLUSH_CYCLES;
  localparam int TOTAL_CYCLES  = TAIL_START + TAIL_CYCLES;
  localparam int MIN_OVERLAP   = 64;

  // Shift clock, shared by the three domains
  logic        shift_clk = 1'b0;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Inputs that the shift mode leaves free
  logic        link_rst_n;
  logic [79:0] phy_rx_data;
  logic [3:0]  phy_rx_valid;
  logic        pix_rst_n;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        mbist_en;
  logic        mbist_start;

  wire         phy_standby;
  wire  [3:0]  phy_block_lock;
  wire  [59:0] pix_data;
  wire         pix_de;
  wire         pix_hsync;
  wire         pix_vsync;
  wire         pix_replay;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire         mbist_done;
  wire  [17:0] mbist_fail;

  logic [PORTS-1:0] sent [TOTAL_CYCLES];
  logic [PORTS-1:0] seen [TOTAL_CYCLES];
  logic [31:0]      chain_state [PORTS];
  logic [31:0]      noise_state = 32'h2545_f491;

  lyrebird_dprx dut (
    .link_clk       (shift_clk),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_standby    (phy_standby),
    .phy_block_lock (phy_block_lock),
    .pix_clk        (shift_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hsync      (pix_hsync),
    .pix_vsync      (pix_vsync),
    .pix_replay     (pix_replay),
    .ahb_hclk       (shift_clk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Drive one shift cycle, sample scan_out just before the rising edge
  task automatic shift_cycle(input int cycle);
    logic [PORTS-1:0] data;
    logic [159:0]     noise;
    for (int port = 0; port < PORTS; port++) begin
      chain_state[port] = xorshift(chain_state[port]);
      if (cycle >= ZEROS_START && cycle < ONES_START)
        data[port] = 1'b0;
      else if (cycle >= ONES_START && cycle < TAIL_START)
        data[port] = 1'b1;
      else
        data[port] = chain_state[port][31];
    end
    scan_in = data;
    sent[cycle] = data;

    // Toggle the resets and functional inputs at random, because the shift mode holds none of them
    for (int word = 0; word < 5; word++) begin
      noise_state = xorshift(noise_state);
      noise[32*word +: 32] = noise_state;
    end
    {phy_rx_data, phy_rx_valid, link_rst_n, pix_rst_n, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans,
     ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, mbist_en, mbist_start} = noise[140:0];

    #2.0;
    seen[cycle] = scan_out;
    #0.5;
    shift_clk = 1'b1;
    #2.5;
    shift_clk = 1'b0;
  endtask

  function automatic string phase_name(input int cycle);
    if (cycle < ZEROS_START)
      return "random";
    if (cycle < ONES_START)
      return "zeros";
    if (cycle < TAIL_START)
      return "ones";
    return "tail";
  endfunction

  // Search the delay and polarity at which scan_out reproduces scan_in
  function automatic int follows(input int in_port, input int out_port, input int delay,
                                 input logic inverted);
    for (int cycle = delay; cycle < TOTAL_CYCLES; cycle++)
      if (seen[cycle][out_port] !== (sent[cycle - delay][in_port] ^ inverted))
        return 0;
    return 1;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    for (int port = 0; port < PORTS; port++)
      chain_state[port] = 32'h9e37_79b9 * (port + 1) ^ 32'h6b43_a9b5;

    $display("scan shift: %0d chains, longest %0d flops, shift period 5 ns on all clocks", CHAINS,
             LONGEST);
    $display("scan shift: test_mode = 1, scan_en = 1, resets and functional inputs at random");

    // Shift random data, then flush zeros and ones, then random data again
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      if (cycle == 0)
        $display("scan shift: %0d cycles of pseudo-random data", RANDOM_CYCLES);
      else if (cycle == ZEROS_START)
        $display("scan shift: %0d cycles of zeros", FLUSH_CYCLES);
      else if (cycle == ONES_START)
        $display("scan shift: %0d cycles of ones", FLUSH_CYCLES);
      else if (cycle == TAIL_START)
        $display("scan shift: %0d cycles of pseudo-random data to unload the ones", TAIL_CYCLES);
      shift_cycle(cycle);
    end
    $display("scan shift: %0d cycles shifted in %0.0f ns", TOTAL_CYCLES, $realtime);

    // Judge every chain at its listed length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    in_port;
      int    out_port;
      int    length;
      int    found;
      logic  found_inverted;
      int    unknowns;
      int    random_errors;
      int    zero_errors;
      int    one_errors;
      int    zeros_seen;
      int    ones_seen;
      string found_text;
      string faults;

      in_port = chain_in(chain);
      out_port = chain_out(chain);
      length = chain_length(chain);
      $display("chain %0d: checking scan_in[%0d] -> scan_out[%0d], %0d flops, %0s", chain, in_port,
               out_port, length, chain_inverted(chain) ? "inverting" : "non-inverting");

      unknowns = 0;
      random_errors = 0;
      zero_errors = 0;
      one_errors = 0;
      for (int cycle = length; cycle < TOTAL_CYCLES; cycle++) begin
        logic expected;
        logic observed;
        expected = sent[cycle - length][in_port] ^ chain_inverted(chain);
        observed = seen[cycle][out_port];

        // Compare with both known values, because Icarus misjudges $isunknown on an array bit
        if (observed !== 1'b0 && observed !== 1'b1)
          unknowns++;
        else if (observed !== expected) begin
          if (phase_name(cycle - length) == "zeros")
            zero_errors++;
          else if (phase_name(cycle - length) == "ones")
            one_errors++;
          else
            random_errors++;
        end
      end

      found = -1;
      found_inverted = 1'b0;
      for (int delay = 0; delay <= RANDOM_CYCLES - MIN_OVERLAP && found < 0; delay++)
        for (int inverted = 0; inverted < 2 && found < 0; inverted++)
          if (follows(in_port, out_port, delay, inverted[0])) begin
            found = delay;
            found_inverted = inverted[0];
          end

      zeros_seen = 0;
      ones_seen = 0;
      for (int cycle = TOTAL_CYCLES / 2; cycle < TOTAL_CYCLES; cycle++) begin
        if (seen[cycle][out_port] === 1'b0)
          zeros_seen++;
        if (seen[cycle][out_port] === 1'b1)
          ones_seen++;
      end

      if (found >= 0)
        found_text = $sformatf("%0d", found);
      else if (zeros_seen + ones_seen < TOTAL_CYCLES - TOTAL_CYCLES / 2)
        found_text = "X";
      else if (ones_seen == 0)
        found_text = "stuck-0";
      else if (zeros_seen == 0)
        found_text = "stuck-1";
      else
        found_text = "none";

      faults = "";
      if (chain_trace_fault(chain) != "")
        faults = {faults, " ", chain_trace_fault(chain), ";"};
      if (chain_traced(chain) >= 0 && chain_traced(chain) != length)
        faults = {faults, $sformatf(" %0d flops in the netlist;", chain_traced(chain))};
      if (unknowns > 0)
        faults = {faults, $sformatf(" %0d unknown;", unknowns)};
      if (random_errors > 0)
        faults = {faults, $sformatf(" %0d random bits wrong;", random_errors)};
      if (zero_errors > 0)
        faults = {faults, $sformatf(" zeros flush %0d wrong;", zero_errors)};
      if (one_errors > 0)
        faults = {faults, $sformatf(" ones flush %0d wrong;", one_errors)};

      if (found >= 0 && found_inverted != chain_inverted(chain))
        faults = {faults, " follows with the other polarity;"};

      if (faults == "")
        passed++;
      else
        failed++;
      $display("RESULT %0d %0s %0s %0d %0s %0s%0s", chain_in(chain), chain_clock(chain), found_text,
               length, chain_inverted(chain) ? "inverting" : "non-inverting",
               faults == "" ? "PASS" : "FAIL", faults);
    end

    $display("scan shift finished: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
