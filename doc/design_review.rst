Design review
=============

The specification was reviewed before any RTL was written, by reading it
with the requirements and working concrete cases through them. Every fault
below was shown with a failing case. Each row gives the fix that went into
the specification and the test or run that covers it. Testbench runs are
named by their ``+test=`` value (see :doc:`verification`). Assertions are
placed in the RTL and fail the testbench when they fire.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The shortest raster frame of 2,222 lines at 0.957 ns is about half a
       line longer than the source frame at 240 Hz. Stretching only adds
       lines, so the raster falls further behind every frame until the writer
       finds no free slot and the FIFO overflows. At 48 Hz a source 400 ppm
       slow reaches an 11,110-line timeout before its line 0 arrives.
     - serious
     - The shortest raster frame is 2,218 lines, so every frame waits in the
       stretch and the two resynchronize once a frame. The timeout is 11,120
       lines and gives a defined frame. The pixel period is 0.9567 ns.
     - ``adaptive`` (240 Hz and 48 Hz ends, source 400 ppm fast and slow, no
       overflow or underrun counted)
   * - R2
     - Blanking ended at cycle 5 while the first read data returned at cycle
       7, so ``pix_de`` rose before valid pixels, or the 6-cycle bound broke.
     - serious
     - A line begins with horizontal sync and back porch, which cover the
       read latency. The bound is measured to the first active line's
       ``pix_hsync``.
     - Assertions in ``dprx_raster`` (6-cycle bound) and ``dprx_line_buffer``
       (data valid while ``pix_de`` is high), and every run compares pixels
       with the model
   * - R3
     - A table read during Panel Replay (tracker clock stopped) or during
       MBIST waited for a macro cycle that never came, and ``ahb_hreadyout``
       stayed low.
     - serious
     - A pending table request opens the tracker's clock gate. A request
       while ``mbist_en`` is high gets an ERROR response at once.
     - ``replay_irq`` (in its Panel Replay part, table read completes), ``mbist`` (table read gets ERROR)
   * - R4
     - The westmost column of three macros (252 um) overlapped the keep-out,
       which leaves 242 um above it.
     - serious
     - The westmost column holds two places above the keep-out, and the five
       eastern columns hold three.
     - Floorplan check on the placed top (keep-out, macro legality)
   * - R5
     - A pixel or link reset in mid-frame left the line count near its old
       value, so the raster started on slots the writer never filled.
     - serious
     - After a reset of either side the link side, the FIFO and the writer
       wait for the next frame start, and the count is rebased there.
     - ``reset_link``, ``reset_pix`` (reset in mid-frame, clean next frame,
       access in the first cycle after the reset)
   * - R6
     - With a slow source the reader catches the writer inside one slot, and
       both address one single-port macro in the same cycle.
     - serious
     - The reader fetches one word ahead and has priority. The writer takes
       any cycle the reader leaves free.
     - Assertion in ``dprx_line_buffer`` (no macro gets a read and a write in
       one cycle), and ``adaptive`` with the slow source
   * - R7
     - Clock gates closed during reset left synchronously reset flops
       unreset, and the BIST sequencer stayed unknown.
     - moderate
     - Every clock gate is forced open while its domain's reset is asserted,
       and its enable is made outside the gate.
     - Four-state simulation with no unknown control output after reset,
       and gate-level runs from random starts
   * - R8
     - Swapping every flop for a scan flop put synchronizer first stages into
       chains.
     - moderate
     - Synchronizer and reset-synchronizer stages, both flops of each
       ``sync_2ff``, stay out of the swap. Synthesis names a synchronizer's
       second stage after the module's output ``q``, and up to run r07c the
       swap missed those 60 flops. One of them, the pixel reset
       synchronizer's output stage, fed a chain hop beside the reset tree,
       and hold repair could not delay the hop (-51.3 ps after the clock
       joins of r07c). The flow and the check now find these flops beside
       the ``sync_stage1`` flop of the same instance.
     - Floorplan and scan check (only synchronizer stages unswapped, and no
       synchronizer stage a scan flop), seen failing on the 60 flops of run
       r07c, and the crossings check on the scanned netlist, which passes on
       the final netlist of run r08b
   * - R9
     - The PDK's macro model ORs each write into the old word, so March C-
       fails and reused slots read back ORed lines. Idle cycles return
       unknown data into the parity checker.
     - moderate
     - The project's own overwrite model of each macro. Parity is checked
       only on cycles that return read data.
     - ``mbist`` (all 18 macros pass) and the stuck-bit BIST test, which
       must fail exactly the macro with the stuck bit
   * - R10
     - Sign-off's ``utilisation_pct`` counts the whole core and reads about
       49.5% where the specification meant 54% of the core less the
       keep-out.
     - moderate
     - The specification states the definition, and the floorplan check
       measures it.
     - Floorplan check, shown failing once on a bad outline
   * - R11
     - Sixteen chains within 10% need the AHB domain to hold about a
       sixteenth of the scan flops.
     - moderate
     - Decoded SDP fields and status shadows live in the AHB domain. The
       split is set from the first synthesis.
     - Chain-length report from the scanned netlist
   * - R12
     - The estimates left out the wrapper test logic, which put the total
       near 56,000 cells at a deskew depth of 8.
     - moderate
     - The deskew depth is set from the first synthesis's cell count.
     - First synthesis, cell count per unit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A line count that is cleared between frames cannot tell the new frame
       from the last one. The raster enters the stretch with line 0 next and
       the old count, so blanking ends with nothing buffered. The clear is
       also not a Gray step, so a late synchronizer bit can read as 15
       buffered lines.
     - serious
     - The count is never cleared between frames. The writer records the
       synchronized count as the frame's base when it accepts a frame mark,
       and blanking ends when the count passes the base.
     - ``adaptive``, ``timeout`` and ``reset_link`` (no old line is ever
       shown)
   * - S2
     - A blanking decision inside a stretch line's sync pulse merges the two
       pulses, so the first active line has no rising edge of its own.
     - serious
     - The registered decision forces ``pix_hsync`` low in the cycle before
       the first active line's pulse.
     - ``hsync_edge`` (every first active line has its own rising edge)
   * - S3
     - Once the PHY is in standby no SDP can end Panel Replay, and a stopped
       ``link_clk`` could never lower ``phy_standby``.
     - serious
     - ``link_clk`` must run during standby. A WAKE write over AHB-Lite is
       the wake event. It clears ``phy_standby`` and relocks the lanes.
     - ``replay_irq`` (in its Panel Replay part, WAKE, relock, next frame shown)
   * - S4
     - Panel Replay entry stopped the raster in the middle of the last line
       with ``pix_de`` high.
     - serious
     - Replay mode starts only in the stretch, after the last line and the
       tracker's write-back, with ``pix_de`` and both syncs low.
     - ``replay_irq`` (in its Panel Replay part, port idle and ``pix_replay`` high during replay)
   * - S5
     - After a timeout the slots filled with lines that the raster never
       showed, and later frames showed old lines.
     - serious
     - From a timeout until the raster is back in its stretch the writer
       discards frames, then frees every slot and waits for a frame mark.
     - ``timeout``
   * - S6
     - An AHB transfer in the first cycle after ``ahb_hresetn`` rose was
       accepted while the registers were still held in reset, and the write
       was lost.
     - serious
     - The AHB front end is reset by ``ahb_hresetn`` itself, captures the
       transfer and inserts wait states until the rest of the domain is out
       of reset.
     - ``reset_ahb`` (write in the first cycle after reset, read back)

Found in verification
---------------------

This fault was found in the frozen RTL while a surviving mutant of the
tracker's clock gate was examined. Its fix changed the RTL after run r09.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - An AHB reset that cuts a REPLAY_DATA read during Panel Replay drops
       the table request in the cycle in which the tracker issues its macro
       read. The tracker's gate closes with the request, and the read stays
       in the tracker. When the reset ends, the held answer trips the
       assertion on the answer handshake, and with assertions off the next
       read returns the cut read's region (17a42 where region 6 holds 035ea).
     - serious
     - The tracker's gate stays open for two pixel cycles after the request
       falls, which lets the read leave the tracker.
     - ``replay_irq`` (in its Panel Replay part, a read cut by an AHB reset at each half cycle of its data
       phase, then a read of another region). It fails on the RTL before the
       fix at two of the 12 cut points, and passes after it.

Fast grade review
-----------------

The fast grade signs the same layout off at a pixel clock of 1.150 GHz
(0.8695 ns), for a 264 Hz panel whose pixel clock is 1.14975 GHz. This
changes the clock that the architecture was planned for, so the fast
grade's plan got the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A copy of the testbench that changes only the pixel period runs the
       raster's line of 1,960 x 0.8695 = 1,704.2 ns against the 240 Hz
       source's 1,875 link cycles, so the raster outruns the source by 10%.
       The ``adaptive`` run's 48 Hz frame of 60 source lines then lasts
       about 66 raster lines against its timeout of 62, and ``workload``
       carries 962 words in 1,875 link cycles, 0.513 per link cycle, where
       a 264 Hz line carries 0.564.
     - serious
     - The copy changes the pixel period (0.8695 ns) and the source's line
       time (1,704 link cycles) together, and fails unless it finds each of
       the two lines exactly once.
     - The fast grade's bench with every run passing, and its ``workload``
       run's activity for power
   * - F2
     - A pixel clock at the sign-off rate of 1.150 GHz runs 216 ppm above
       the panel's 1.14975 GHz, and 291 ppm at 0.8695 ns. With a source
       400 ppm slow the raster gains 616 to 691 ppm, 1.3 to 1.5 lines over
       2,160 lines, more than the 0.9 line that the four slots absorb, and
       the reader underruns.
     - serious
     - Line times, clock offsets and timeouts come from 1.14975 GHz, and
       timing from 0.8695 ns. The tolerance is given in ppm with the pixel
       clock's own offset counted, which together with the source's offset
       must stay within 417 ppm. The pixel clock runs at the panel's rate.
     - The derivation in :doc:`specification` (Raster and Adaptive-Sync),
       and the fast grade's ``adaptive`` run with the source 400 ppm slow
       (271 ppm slow of the bench's raster)
   * - F3
     - A timeout of 12,224 lines is the 48 Hz frame itself at 1.150 GHz
       (1.150 GHz / (48 x 1,960)). A 48 Hz source 400 ppm slow lasts
       12,225.9 lines at 1.14975 GHz and reaches it before its line 0
       arrives. The reset value of 11,120 forces a frame in place of every
       frame slower than 52.8 Hz.
     - serious
     - V_TIMEOUT is 12,232 at the fast grade, which leaves 6.1 lines, and
       :doc:`interface` gives it for each grade. The reset value stays
       11,120, and a fast-grade part is programmed with 12,232.
     - :doc:`interface` (V_TIMEOUT by grade). No testbench run programs it,
       because the testbench is at its limit of 12 runs.
   * - F4
     - A pipeline stage in the replay tracker would add a clock edge to a
       REPLAY_DATA read. The gate's hold of two pixel cycles after the
       request falls would then no longer let a read cut by an AHB reset
       leave the tracker, and the next read would return the cut read's
       region, as in V1.
     - serious
     - The tracker's read latency and gate hold are fixed latencies, and
       no stage is added there.
     - ``tests/replay_gates/run.sh`` and ``replay_irq`` at both grades
   * - F5
     - With 87.2 ps less period, run r09's slacks leave a read about
       21.7 ps plus the macro's clock lead and a write about 181.9 ps less
       the lead. Only leads from 78.3 to 81.9 ps leave both 100 ps, a
       window of 3.6 ps, while run r25's leads spread from 33.4 to
       83.3 ps.
     - serious
     - The read path budget and the lead window are derived again
       together at 0.8695 ns, and the clock joins aim the macros at the
       lead where read and write slack balance. On run r27a's slacks,
       leads of 52.8 to 123.1 ps leave every read and write 50 ps, and the
       two balance at 88 ps.
     - Sign-off timing at the fast grade, with the lead of each macro
       reported by the clock join stage
