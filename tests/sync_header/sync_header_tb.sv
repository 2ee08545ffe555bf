// Sync header error testbench

module sync_header_tb;

  import dprx_model_pkg::*;
  import dprx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real PIX_PERIOD_NS  = 0.9567;
  localparam real AHB_PERIOD_NS  = 2.0;
  localparam real LINK_PERIOD_NS = 1.0;

  localparam int      ACTIVE_LINES  = 16;
  localparam int      BLANK_LINES   = 12;
  localparam int      TOTAL_MIN     = ACTIVE_LINES + 8;
  localparam int      TIMEOUT_LINES = 60;
  localparam int      MAX_FRAMES    = 32;
  localparam realtime CASE_LIMIT    = 300us;
  localparam realtime TIME_LIMIT    = 2500us;
  localparam realtime POLL_PERIOD   = 50ns;

  // A data header with its first bit flipped, 0, 1, 0, 0 in time order
  localparam logic [3:0] HEADER_BAD = 4'b0010;

  // Words of the damaged block that may show wrong at the pixel port
  localparam int WORD_ALLOWANCE = 4;

  // Keep the chosen block clear of the next line slot, which would put its
  // words in the block if the queue ran dry before the block is built
  localparam int SLOT_MARGIN = 40;

  localparam logic [2:0]  SIZE_WORD      = 3'b010;
  localparam logic [31:0] IRQ_ALIGN_LOSS = 32'h010;
  localparam logic [31:0] LANES_READY    = 32'h01F;

  typedef enum int {
    PLACE_BLANK,
    PLACE_ACTIVE
  } place_e;

  // Clocks
  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic ahb_hclk = 1'b0;

  initial begin
    #0.31;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.17;
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #0.53;
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // Ports
  logic        link_rst_n  = 1'b0;
  logic        pix_rst_n   = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic [79:0] source_rx_data;
  logic [79:0] phy_rx_data;
  logic [3:0]  phy_rx_valid;
  logic        phy_standby;
  logic [3:0]  phy_block_lock;
  logic [59:0] pix_data;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic        pix_replay;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic [15:0] scan_out;

  // Bits flipped on their way from the source to the PHY port
  logic [79:0] header_flip = '0;

  assign phy_rx_data = source_rx_data ^ header_flip;

  lyrebird_dprx dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (phy_rx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_standby    (phy_standby),
    .phy_block_lock (phy_block_lock),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hsync      (pix_hsync),
    .pix_vsync      (pix_vsync),
    .pix_replay     (pix_replay),
    .ahb_hclk       (ahb_hclk),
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
    .mbist_en       (1'b0),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  dprx_tb_source u_source (
    .link_clk     (link_clk),
    .phy_standby  (phy_standby),
    .phy_rx_data  (source_rx_data),
    .phy_rx_valid (phy_rx_valid)
  );

  dprx_tb_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Faults and cases
  int    faults      = 0;
  int    case_faults = 0;
  int    passed      = 0;
  int    failed      = 0;
  string case_reason = "";

  function automatic int fault_total();
    return faults + error_count;
  endfunction

  function automatic void fault(input string message);
    faults++;
    if (case_reason == "")
      case_reason = message;
    $display("%12.3f ns  FAIL %s", $realtime, message);
  endfunction

  task automatic close_case(input string name, input int faults_before);
    int found;
    found = fault_total() - faults_before;
    case_faults += found;
    if (found == 0) begin
      passed++;
      $display("case %s: PASS", name);
    end else begin
      failed++;
      if (case_reason == "")
        case_reason = "bench error";
      $display("case %s: FAIL %s (%0d faults)", name, case_reason, found);
    end
    case_reason = "";
  endtask

  // Bad header request
  logic   inject_armed  = 1'b0;
  int     inject_lane   = 0;
  place_e inject_place  = PLACE_BLANK;
  int     inject_frame  = 0;
  int     inject_slot   = 0;
  int     inject_from   = 0;
  int     frame_items   = -1;
  logic   target_known  = 1'b0;
  int     target_bit    = 0;
  int     target_block  = 0;
  int     injections    = 0;

  function automatic string tag_name(input logic [7:0] tag);
    case (tag)
      TAG_FILL:       return "FILL";
      TAG_VIDEO:      return "VIDEO";
      TAG_BE:         return "BE";
      TAG_BS:         return "BS";
      TAG_SDP_HEADER: return "SDP_HEADER";
      TAG_SDP_DATA:   return "SDP_DATA";
      default:        return $sformatf("tag %02h", tag);
    endcase
  endfunction

  // Tag of a word still to be sent, FILL once the queue runs dry
  function automatic logic [7:0] queued_tag(input int index);
    if (index >= u_source.pending.size())
      return TAG_FILL;
    return u_source.pending[index][127:120];
  endfunction

  // Pick a data block of the requested slot that the source has not built yet.
  // The source puts its next block, number block_count, at write_pointer, and
  // takes four words from its queue for each data block.
  function automatic void choose_block();
    int         slot;
    int         block;
    int         words_before;
    logic [7:0] tag [4];
    logic       usable;
    string      words;

    if (u_source.frames_started != inject_frame) begin
      frame_items = -1;
      return;
    end
    if (frame_items < 0)
      frame_items = u_source.items.size();
    slot = frame_items - u_source.items.size();
    if (slot > inject_slot) begin
      fault($sformatf("no block of lane %0d found in slot %0d of source frame %0d", inject_lane,
                      inject_slot, inject_frame));
      inject_armed = 1'b0;
      return;
    end
    if (slot != inject_slot || u_source.slot_cycle < inject_from ||
        u_source.slot_cycle + SLOT_MARGIN >= u_source.slot_length)
      return;
    if (u_source.control_offset != 0 || u_source.skipped_blocks[inject_lane] != 0 ||
        u_source.corrupt_blocks[inject_lane] != 0) begin
      fault("source settings move the blocks");
      inject_armed = 1'b0;
      return;
    end

    // Skip the next block and any ALIGN block
    block        = u_source.block_count + 1;
    words_before = (u_source.block_count % ALIGN_PERIOD == 0) ? 0 : 4;
    while (block % ALIGN_PERIOD == 0) begin
      block++;
    end

    // Check the block's four words
    usable = 1'b1;
    words  = "";
    for (int k = 0; k < 4; k++) begin
      tag[k] = queued_tag(words_before + k);
      words  = {words, (k == 0) ? "" : " ", tag_name(tag[k])};
      if (inject_place == PLACE_ACTIVE)
        usable &= (tag[k] == TAG_VIDEO) && (words_before + k < u_source.pending.size());
      else
        usable &= (tag[k] == TAG_FILL) || (tag[k] == TAG_BS);
    end
    if (!usable)
      return;

    target_block = block;
    target_bit   = u_source.write_pointer[inject_lane] + (block - u_source.block_count) * BLOCK_BITS;
    target_known = 1'b1;
    inject_armed = 1'b0;
    tb_note($sformatf("lane %0d block %0d chosen, line slot %0d cycle %0d, words %s", inject_lane,
                      block, slot, u_source.slot_cycle, words));
  endfunction

  // Flip the header's first bit in the link cycle that carries it
  function automatic void flip_header();
    int         cycle_start;
    int         offset;
    logic [3:0] header;

    if (!phy_rx_valid[inject_lane])
      return;
    cycle_start = u_source.read_pointer[inject_lane] - LANE_BITS;
    if (target_bit < cycle_start) begin
      fault($sformatf("header of lane %0d block %0d passed unseen", inject_lane, target_block));
      target_known = 1'b0;
      return;
    end
    if (target_bit >= cycle_start + LANE_BITS)
      return;

    for (int i = 0; i < 4; i++)
      header[i] = u_source.ring[inject_lane][(target_bit + i) % u_source.RING_BITS];
    offset = target_bit - cycle_start;
    if (header != HEADER_DATA || source_rx_data[LANE_BITS * inject_lane + offset] !== 1'b1)
      fault($sformatf("lane %0d block %0d has header %b at bit %0d, not a data header", inject_lane,
                      target_block, header, target_bit));
    else
      header_flip[LANE_BITS * inject_lane + offset] = 1'b1;
    injections++;
    target_known = 1'b0;
    tb_note($sformatf("lane %0d block %0d header sent as %b, %b, %b, %b in time order (bit %0d of the link word)",
                      inject_lane, target_block, HEADER_BAD[0], HEADER_BAD[1], HEADER_BAD[2],
                      HEADER_BAD[3], offset));
  endfunction

  // Act after the source has driven the link cycle
  always @(negedge link_clk) begin
    #(LINK_PERIOD_NS / 4.0);
    header_flip = '0;
    if (inject_armed && !target_known)
      choose_block();
    if (target_known)
      flip_header();
  end

  // Frames sent and what the pixel port showed of them
  frame_t sent_frame [MAX_FRAMES];
  int     sent_count = 0;
  logic   shown [MAX_FRAMES]       = '{default: 1'b0};
  logic   finished [MAX_FRAMES]    = '{default: 1'b0};
  int     shown_lines [MAX_FRAMES] = '{default: 0};
  int     good_lines [MAX_FRAMES]  = '{default: 0};
  int     wrong_words [MAX_FRAMES] = '{default: 0};
  int     pixel_frames             = 0;

  // Pixel port state
  logic last_de       = 1'b0;
  int   quiet_cycles  = 0;
  int   line_index    = 0;
  int   pair          = 0;
  int   shown_index   = -1;
  int   line_wrong    = 0;
  logic even_wrong    = 1'b0;

  function automatic void identify();
    shown_index = -1;
    for (int k = 0; k < sent_count; k++)
      if (shown_index < 0 && !shown[k] && pix_data == pixel_pair(sent_frame[k], 0, 0))
        shown_index = k;
    pixel_frames++;
    if (shown_index >= 0) begin
      shown[shown_index] = 1'b1;
    end else if (pix_replay) begin
      tb_note($sformatf("pixel frame %0d: forced at V_TIMEOUT", pixel_frames));
    end else begin
      tb_note($sformatf("pixel frame %0d: first pixels %h match no frame sent", pixel_frames,
                        pix_data));
    end
  endfunction

  function automatic void end_line();
    if (shown_index < 0)
      return;
    shown_lines[shown_index]++;
    wrong_words[shown_index] += line_wrong;
    if (line_wrong <= WORD_ALLOWANCE)
      good_lines[shown_index]++;
    if (line_wrong != 0)
      tb_note($sformatf("pixel frame %0d line %0d: %0d words wrong", pixel_frames, line_index,
                        line_wrong));
    if (line_index == ACTIVE_LINES - 1)
      end_frame();
  endfunction

  function automatic void end_frame();
    if (shown_index < 0 || finished[shown_index])
      return;
    finished[shown_index] = 1'b1;
    tb_note($sformatf("pixel frame %0d: source frame %0d, %0d lines, %0d correct, %0d words wrong",
                      pixel_frames, shown_index, shown_lines[shown_index], good_lines[shown_index],
                      wrong_words[shown_index]));
  endfunction

  // Compare each pixel pair with the frame sent
  always @(negedge pix_clk) begin
    logic wrong;
    if (pix_rst_n) begin
      if (pix_de && !last_de) begin
        if (quiet_cycles > H_TOTAL) begin
          end_frame();
          line_index  = 0;
          shown_index = -1;
        end else begin
          line_index++;
        end
        pair       = 0;
        line_wrong = 0;
      end
      if (pix_de) begin
        if (line_index == 0 && pair == 0)
          identify();
        if (shown_index >= 0) begin
          wrong = (pix_data !== pixel_pair(sent_frame[shown_index], line_index, pair));
          if (pair % 2 == 0)
            even_wrong = wrong;
          else if (wrong || even_wrong)
            line_wrong++;
        end
        pair++;
        quiet_cycles = 0;
      end else begin
        if (last_de)
          end_line();
        quiet_cycles++;
      end
      last_de = pix_de;
    end
  end

  // One AHB transfer through the master
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    u_ahb.request_write   = write;
    u_ahb.request_address = address;
    u_ahb.request_wdata   = wdata;
    u_ahb.request_size    = SIZE_WORD;
    u_ahb.request_now     = 1'b0;
    u_ahb.request         = 1'b1;
    wait (!u_ahb.request);
    rdata    = u_ahb.reply_rdata;
    response = u_ahb.reply_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        response;
    ahb_access(1'b1, address, data, rdata, response);
    if (response)
      fault($sformatf("write to %03h got an error response", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_access(1'b0, address, '0, data, response);
    if (response)
      fault($sformatf("read of %03h got an error response", address));
  endtask

  task automatic wait_ready(input string what, input real timeout_us);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_us * 1us;
    reg_read(REG_STATUS, status);
    while ((status & LANES_READY) != LANES_READY && $realtime < limit) begin
      #100;
      reg_read(REG_STATUS, status);
    end
    if ((status & LANES_READY) != LANES_READY)
      fault($sformatf("%s not seen within %0.0f us (STATUS %08h)", what, timeout_us, status));
    else
      tb_note(what);
  endtask

  // Queue one frame with its vertical blanking
  task automatic send_frame(output int index);
    index = sent_count;
    if (index >= MAX_FRAMES)
      $fatal(1, "more than %0d frames sent", MAX_FRAMES);
    sent_frame[index] = frame_of(32'h5EED_0100 + 32'(index));
    sent_count++;
    u_source.queue_frame(sent_frame[index], ACTIVE_LINES);
    u_source.queue_blank(BLANK_LINES);
  endtask

  // Check what the port showed of one frame
  function automatic void frame_expect(input int index, input int allowance, input string role);
    if (!shown[index])
      fault($sformatf("%s (source frame %0d) never shown", role, index));
    else if (!finished[index] || shown_lines[index] != ACTIVE_LINES)
      fault($sformatf("%s (source frame %0d) shown with %0d of %0d lines", role, index,
                      shown_lines[index], ACTIVE_LINES));
    else if (good_lines[index] != ACTIVE_LINES)
      fault($sformatf("%s (source frame %0d) lost %0d of %0d lines", role, index,
                      ACTIVE_LINES - good_lines[index], ACTIVE_LINES));
    else if (wrong_words[index] > allowance)
      fault($sformatf("%s (source frame %0d) has %0d wrong words, at most %0d allowed", role,
                      index, wrong_words[index], allowance));
  endfunction

  // Reset every domain, program the raster and wait for the lanes
  task automatic bring_up();
    int faults_before;
    faults_before = fault_total();
    #60;
    u_ahb.armed = 1'b1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    tb_note("resets released");
    reg_write(REG_V_ACTIVE, ACTIVE_LINES);
    reg_write(REG_V_TOTAL_MIN, TOTAL_MIN);
    reg_write(REG_V_TIMEOUT, TIMEOUT_LINES);
    wait_ready("lanes locked and aligned", 20.0);
    u_source.queue_blank(1);
    close_case("bring-up", faults_before);
  endtask

  // Send two frames, one with a bad header in the first when a lane is given,
  // and watch the registers until the second has been shown
  task automatic frame_pair(input string name, input int lane, input place_e place,
                            input int line, input int from_cycle);
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] losses_before;
    logic [31:0] losses;
    logic [31:0] line_errors_before;
    logic [31:0] line_errors;
    int          injections_before;
    int          first;
    int          second;
    int          polls;
    int          misses;
    realtime     limit;
    int          faults_before;

    faults_before = fault_total();
    tb_note($sformatf("start of %s", name));
    wait_ready("lanes locked and aligned", 20.0);

    // Clear the alignment event and take the counts
    reg_write(REG_IRQ_STATUS, IRQ_ALIGN_LOSS);
    reg_read(REG_IRQ_STATUS, irq_status);
    if (irq_status & IRQ_ALIGN_LOSS)
      fault($sformatf("IRQ_STATUS bit 4 still set after its clear (%08h)", irq_status));
    reg_read(REG_ALIGN_LOSS, losses_before);
    reg_read(REG_LINE_ERRORS, line_errors_before);

    // Queue the frames and request the bad header
    injections_before = injections;
    send_frame(first);
    send_frame(second);
    if (lane >= 0) begin
      inject_lane  = lane;
      inject_place = place;
      inject_frame = u_source.frames_started + 1;
      inject_slot  = (place == PLACE_ACTIVE) ? line : ACTIVE_LINES + line;
      inject_from  = from_cycle;
      frame_items  = -1;
      inject_armed = 1'b1;
    end

    // Poll STATUS until the second frame has been shown
    polls  = 0;
    misses = 0;
    limit  = $realtime + CASE_LIMIT;
    while (!finished[second] && $realtime < limit) begin
      reg_read(REG_STATUS, status);
      polls++;
      if ((status & LANES_READY) != LANES_READY) begin
        if (misses == 0)
          fault($sformatf("STATUS %08h, lanes not locked and aligned", status));
        misses++;
      end
      #(POLL_PERIOD);
    end
    tb_note($sformatf("STATUS read %0d times, %0d without the lanes aligned", polls, misses));
    if (!finished[second])
      fault($sformatf("second frame (source frame %0d) not shown within %0.0f us", second,
                      CASE_LIMIT / 1us));
    if (inject_armed || target_known)
      fault("bad header never sent");
    inject_armed = 1'b0;
    target_known = 1'b0;
    if (lane >= 0 && injections - injections_before != 1)
      fault($sformatf("%0d bad headers sent, expected 1", injections - injections_before));

    // Compare the registers
    reg_read(REG_ALIGN_LOSS, losses);
    reg_read(REG_IRQ_STATUS, irq_status);
    reg_read(REG_LINE_ERRORS, line_errors);
    tb_note($sformatf("ALIGN_LOSS %08h to %08h, line error count %08h to %08h, IRQ_STATUS %08h",
                      losses_before, losses, line_errors_before, line_errors, irq_status));
    if (losses != losses_before)
      fault($sformatf("ALIGN_LOSS went from %08h to %08h", losses_before, losses));
    if (irq_status & IRQ_ALIGN_LOSS)
      fault($sformatf("IRQ_STATUS bit 4 set (%08h)", irq_status));
    if (line_errors != line_errors_before)
      fault($sformatf("line error count went from %08h to %08h", line_errors_before, line_errors));

    // Check both frames at the pixel port
    frame_expect(first, (place == PLACE_ACTIVE && lane >= 0) ? WORD_ALLOWANCE : 0, "first frame");
    frame_expect(second, 0, "second frame");
    close_case(name, faults_before);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("FAIL time limit of %0.0f us reached", TIME_LIMIT / 1us);
    $display("sync header run aborted");
    $finish;
  end

  initial begin
    tb_note($sformatf("pixel period %0.4f ns", PIX_PERIOD_NS));
    bring_up();
    frame_pair("clean frames", -1, PLACE_BLANK, 0, 0);

    // Bad headers in vertical blanking
    frame_pair("lane 1 bad header in blank line 1", 1, PLACE_BLANK, 1, 100);
    frame_pair("lane 1 bad header in blank line 6", 1, PLACE_BLANK, 6, 1100);
    frame_pair("lane 2 bad header in blank line 9", 2, PLACE_BLANK, 9, 600);

    // Bad headers in active lines
    frame_pair("lane 1 bad header in active line 3", 1, PLACE_ACTIVE, 3, 200);
    frame_pair("lane 1 bad header in active line 8", 1, PLACE_ACTIVE, 8, 900);
    frame_pair("lane 2 bad header in active line 12", 2, PLACE_ACTIVE, 12, 1300);

    // Count any fault found between the cases
    if (fault_total() != case_faults) begin
      failed++;
      $display("case checks between the cases: FAIL (%0d faults)", fault_total() - case_faults);
    end
    $display("sync header run finished: %0d passed, %0d failed, %0d bench errors", passed, failed,
             error_count);
    $finish;
  end

endmodule
