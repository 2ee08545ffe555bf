// Register file

module dprx_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [9:0]  request_addr,
  input  logic        request_write,
  output logic        request_fast,
  output logic        request_error,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic        write_commit,
  output logic        access_ready,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output logic        irq,

  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [17:0] mbist_fail,
  output logic        bist_enable,
  output logic        bist_start,

  input  logic        link_reset,
  input  logic [3:0]  block_lock,
  input  logic        aligned,
  input  logic        phy_standby,
  input  logic        replay_requested,
  input  logic        pix_reset,
  input  logic        pix_replay,

  input  logic        link_update,
  input  logic [63:0] as_fields,
  input  logic [31:0] pr_fields,
  input  logic [7:0]  as_count,
  input  logic [7:0]  pr_count,
  input  logic [15:0] ecc_corrected,
  input  logic [15:0] ecc_uncorrectable,
  input  logic [13:0] vblank_lines,
  input  logic [15:0] align_losses,
  input  logic [15:0] link_errors,
  input  logic [5:0]  link_changes,

  input  logic        pix_update,
  input  logic [15:0] underruns,
  input  logic [15:0] overflows,
  input  logic [15:0] timeouts,
  input  logic [15:0] parity_errors,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [17:0] bist_fail,
  input  logic [3:0]  pix_changes,

  output logic [13:0] v_active,
  output logic [13:0] v_total_min,
  output logic [13:0] v_timeout,

  output logic        link_event_valid,
  input  logic        link_event_ready,
  output logic [1:0]  link_event,

  output logic        replay_request_valid,
  input  logic        replay_request_ready,
  output logic [9:0]  replay_index,
  output logic        replay_tag,
  input  logic        replay_answer_valid,
  input  logic        replay_answer_tag,
  input  logic [16:0] replay_answer_data
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_V_ACTIVE     = 10'h005;
  localparam logic [9:0] ADDR_V_TOTAL_MIN  = 10'h006;
  localparam logic [9:0] ADDR_V_TIMEOUT    = 10'h007;
  localparam logic [9:0] ADDR_VBLANK_LINES = 10'h008;
  localparam logic [9:0] ADDR_AS_SDP0      = 10'h009;
  localparam logic [9:0] ADDR_AS_SDP1      = 10'h00A;
  localparam logic [9:0] ADDR_PR_SDP0      = 10'h00B;
  localparam logic [9:0] ADDR_ECC_COUNT    = 10'h00C;
  localparam logic [9:0] ADDR_LINE_ERRORS  = 10'h00D;
  localparam logic [9:0] ADDR_EVENTS       = 10'h00E;
  localparam logic [9:0] ADDR_BIST_STATUS  = 10'h00F;
  localparam logic [9:0] ADDR_BIST_FAIL    = 10'h010;
  localparam logic [9:0] ADDR_REPLAY_INDEX = 10'h011;
  localparam logic [9:0] ADDR_REPLAY_DATA  = 10'h012;
  localparam logic [9:0] ADDR_ALIGN_LOSS   = 10'h013;
  localparam logic [9:0] ADDR_SDP_COUNT    = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h4C59_4450;

  localparam int IRQ_AS_SDP            = 0;
  localparam int IRQ_PR_SDP            = 1;
  localparam int IRQ_ECC_CORRECTED     = 2;
  localparam int IRQ_ECC_UNCORRECTABLE = 3;
  localparam int IRQ_ALIGN_LOSS        = 4;
  localparam int IRQ_UNDERRUN          = 5;
  localparam int IRQ_OVERFLOW          = 6;
  localparam int IRQ_TIMEOUT           = 7;
  localparam int IRQ_PARITY            = 8;
  localparam int IRQ_BIST_DONE         = 9;
  localparam int IRQ_FRAME             = 10;
  localparam int IRQ_REPLAY_ENTRY      = 11;
  localparam int IRQ_REPLAY_EXIT       = 12;

  logic        ctrl_request;
  logic        ctrl_access;
  logic        ctrl_refused;
  logic        replay_request;
  logic        replay_read;
  logic        replay_refused;
  logic        replay_answered;
  logic        replay_busy;
  logic        write_strobe;
  logic        ctrl_write;
  logic        start_sample;
  logic        start_last;
  logic [1:0]  bist_wait;
  logic        bist_fresh;
  logic        bist_running_seen;
  logic [17:0] bist_fail_seen;

  logic [12:0] irq_status;
  logic [12:0] irq_enable;
  logic [12:0] irq_set;
  logic [12:0] irq_clear;

  logic        link_primed;
  logic        pix_primed;
  logic        link_events;
  logic        pix_events;
  logic        replay_primed;
  logic        replay_last;

  // Decide the response in the address phase
  // A CTRL write during a link reset needs its write data before it can be
  // refused, and one behind an earlier event that is still crossing must
  // wait, so neither gets the zero-wait path.
  assign replay_refused = mbist_en | bist_enable | pix_reset;
  assign ctrl_request   = request_write & (request_addr == ADDR_CTRL);
  assign replay_request = ~request_write & (request_addr == ADDR_REPLAY_DATA);
  assign request_fast   = ~(ctrl_request & (link_reset | ~link_event_ready | (write_commit & ctrl_access)));
  assign request_error  = replay_request & replay_refused;

  // Decide the response in the data phase
  assign ctrl_access     = access_write & (access_addr == ADDR_CTRL);
  assign ctrl_refused    = link_reset & (access_wdata[1:0] != 2'b00);
  assign replay_read     = ~access_write & (access_addr == ADDR_REPLAY_DATA);
  assign replay_answered = replay_busy & replay_answer_valid & (replay_answer_tag == replay_tag);

  always_comb begin
    if (replay_read) begin
      access_ready = replay_refused | replay_answered;
      access_error = replay_refused;
    end else if (ctrl_access) begin
      access_ready = link_reset | link_event_ready;
      access_error = ctrl_refused;
    end else begin
      access_ready = 1'b1;
      access_error = 1'b0;
    end
  end

  // Commit writes
  assign write_strobe = write_commit | (access_valid & access_write & access_ready & ~access_error);
  assign ctrl_write   = write_strobe & ctrl_access;

  // Store the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable   <= '0;
      v_active     <= 14'd2160;
      v_total_min  <= 14'd2218;
      v_timeout    <= 14'd11120;
      replay_index <= '0;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_IRQ_ENABLE:   irq_enable   <= access_wdata[12:0];
        ADDR_V_ACTIVE:     v_active     <= access_wdata[13:0];
        ADDR_V_TOTAL_MIN:  v_total_min  <= access_wdata[13:0];
        ADDR_V_TIMEOUT:    v_timeout    <= access_wdata[13:0];
        ADDR_REPLAY_INDEX: replay_index <= access_wdata[9:0];
        default: ;
      endcase
    end
  end

  // Send wake and relock events to the link domain
  assign link_event_valid = ctrl_write & (access_wdata[1:0] != 2'b00);
  assign link_event       = access_wdata[1:0];

  // Request a replay table read
  // Each request carries a tag that the answer returns, so that an answer to a
  // request abandoned when BIST started is never taken for a later one.
  assign replay_request_valid = access_valid & replay_read & ~replay_refused & ~replay_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_busy <= 1'b0;
      replay_tag  <= 1'b0;
    end else if (access_valid && replay_read && replay_refused) begin
      replay_busy <= 1'b0;
      replay_tag  <= replay_tag ^ replay_busy;
    end else if (replay_request_valid && replay_request_ready) begin
      replay_busy <= 1'b1;
    end else if (replay_answered) begin
      replay_busy <= 1'b0;
      replay_tag  <= ~replay_tag;
    end
  end

  // Wait for two snapshots after mbist_en returns
  // A snapshot that arrives after mbist_en falls may have been taken before
  // the sequencer cleared its flags. The second one to arrive while the
  // enable is high again was taken after the clear had crossed.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_enable)
      bist_wait <= 2'd2;
    else if (pix_update && (bist_wait != 2'd0))
      bist_wait <= bist_wait - 2'd1;
  end

  assign bist_fresh        = (bist_wait == 2'd0);
  assign bist_running_seen = bist_running & bist_fresh;
  assign bist_fail_seen    = bist_fresh ? bist_fail : '0;

  // Register the BIST port
  // The start pulse follows the enable by at least one cycle, so that the
  // pixel domain never sees the start before the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      start_sample <= 1'b0;
      start_last   <= 1'b0;
      bist_start   <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
    end else begin
      bist_enable  <= mbist_en;
      start_sample <= mbist_start;
      start_last   <= start_sample;
      bist_start   <= start_sample & ~start_last & bist_enable;
      mbist_done   <= bist_done & bist_enable & bist_fresh;
      mbist_fail   <= bist_fail_seen;
    end
  end

  // Skip the first snapshot after reset
  // Its change flags are ignored because the source compared it with a held
  // copy that the AHB reset cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_primed <= 1'b0;
    end else if (link_update) begin
      link_primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_primed <= 1'b0;
    end else if (pix_update) begin
      pix_primed <= 1'b1;
    end
  end

  // Follow the pixel domain's replay level
  // The first sample after reset only loads the copy, so that a reset during
  // Panel Replay reports no entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_primed <= 1'b0;
      replay_last   <= 1'b0;
    end else begin
      replay_primed <= 1'b1;
      replay_last   <= pix_replay;
    end
  end

  // Detect new events
  // The change flags are made in each count's own domain.
  assign link_events = link_update & link_primed;
  assign pix_events  = pix_update & pix_primed;

  always_comb begin
    irq_set = '0;
    irq_set[IRQ_AS_SDP]            = link_events & link_changes[0];
    irq_set[IRQ_PR_SDP]            = link_events & link_changes[1];
    irq_set[IRQ_ECC_CORRECTED]     = link_events & link_changes[2];
    irq_set[IRQ_ECC_UNCORRECTABLE] = link_events & link_changes[3];
    irq_set[IRQ_ALIGN_LOSS]        = link_events & link_changes[4];
    irq_set[IRQ_FRAME]             = link_events & link_changes[5];
    irq_set[IRQ_UNDERRUN]          = pix_events & pix_changes[0];
    irq_set[IRQ_OVERFLOW]          = pix_events & pix_changes[1];
    irq_set[IRQ_TIMEOUT]           = pix_events & pix_changes[2];
    irq_set[IRQ_PARITY]            = pix_events & pix_changes[3];
    irq_set[IRQ_BIST_DONE]         = bist_done & bist_enable & bist_fresh & ~mbist_done;
    irq_set[IRQ_REPLAY_ENTRY]      = replay_primed & pix_replay & ~replay_last;
    irq_set[IRQ_REPLAY_EXIT]       = replay_primed & ~pix_replay & replay_last;
  end

  // Update the interrupt status
  // A set in the same cycle as a write-1-to-clear of the same bit wins.
  assign irq_clear = (write_strobe && access_addr == ADDR_IRQ_STATUS) ? access_wdata[12:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Select the read data
  always_comb begin
    case (access_addr)
      ADDR_ID:           access_rdata = ID_VALUE;
      ADDR_STATUS:       access_rdata = {21'd0, bist_running_seen, pix_reset, link_reset, pix_replay,
                                         replay_requested, phy_standby, aligned, block_lock};
      ADDR_IRQ_STATUS:   access_rdata = {19'd0, irq_status};
      ADDR_IRQ_ENABLE:   access_rdata = {19'd0, irq_enable};
      ADDR_V_ACTIVE:     access_rdata = {18'd0, v_active};
      ADDR_V_TOTAL_MIN:  access_rdata = {18'd0, v_total_min};
      ADDR_V_TIMEOUT:    access_rdata = {18'd0, v_timeout};
      ADDR_VBLANK_LINES: access_rdata = {18'd0, vblank_lines};
      ADDR_AS_SDP0:      access_rdata = as_fields[31:0];
      ADDR_AS_SDP1:      access_rdata = as_fields[63:32];
      ADDR_PR_SDP0:      access_rdata = pr_fields;
      ADDR_ECC_COUNT:    access_rdata = {ecc_uncorrectable, ecc_corrected};
      ADDR_LINE_ERRORS:  access_rdata = {overflows, underruns};
      ADDR_EVENTS:       access_rdata = {parity_errors, timeouts};
      ADDR_BIST_STATUS:  access_rdata = {29'd0, |mbist_fail, bist_running_seen, mbist_done};
      ADDR_BIST_FAIL:    access_rdata = {14'd0, mbist_fail};
      ADDR_REPLAY_INDEX: access_rdata = {22'd0, replay_index};
      ADDR_REPLAY_DATA:  access_rdata = {15'd0, replay_answer_data};
      ADDR_ALIGN_LOSS:   access_rdata = {link_errors, align_losses};
      ADDR_SDP_COUNT:    access_rdata = {16'd0, pr_count, as_count};
      default:           access_rdata = '0;
    endcase
  end

endmodule
