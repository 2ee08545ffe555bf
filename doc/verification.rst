Verification
============

The block is verified by a self-checking top-level testbench, written from
:doc:`interface` and :doc:`specification` against a reference model, and by a
few project tests. Sign-off runs the testbench on the RTL and on the
netlists, and measures coverage and mutants.

Reference model
---------------

``model/dprx_model_pkg.sv`` is a SystemVerilog package that the testbench
imports. It holds the transmitter side of the link (transport words, SDPs
with their ECC, the per-lane scrambler, block framing with an ALIGN block
every 64 blocks, striping over the lanes) and the predictions that the
testbench compares with the ports: the pixel stream of every frame, the SDP
fields, the ECC counts and the replay table's CRC values.

Testbench runs
--------------

``tb/lyrebird_dprx_tb.sv`` drives the PHY lanes, the AHB-Lite port and the
BIST port and checks the pixel port on every cycle. Every run checks the
pixels of every frame against the model, ``pix_de`` and the sync timing
against the line and frame timing, the AHB-Lite protocol, and that no control
output is unknown after reset. The frames use the full horizontal timing and a
few lines each, programmed through V_ACTIVE, V_TOTAL_MIN and V_TIMEOUT, so that
every run takes a few seconds. Select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Sustained frames. Prints ``FIGURE pixels_per_cycle``, the pixels
       delivered per cycle with ``pix_de`` high, and gives the activity for
       power.
   * - ``reset_link``
     - ``link_rst_n`` alone in mid-frame, a clean next frame, and an access in
       the first cycle after the reset ends.
   * - ``reset_pix``
     - ``pix_rst_n`` alone in mid-frame, likewise.
   * - ``reset_ahb``
     - ``ahb_hresetn`` alone during traffic. A write in the first cycle after
       the reset ends must not be lost. A table read before the reset is not
       answered again after it, and a frame of 1,039 lines holds the buffered
       next frame back until its last line.
   * - ``replay_irq``
     - Panel Replay entry after the frame, idle pixel port, a replay table read
       during replay, WAKE, lane relock and the next frame. During replay,
       twelve table reads are cut by an AHB reset, one at each half cycle of
       the data phase, and the read that follows each must return its own
       region. The run then checks the Panel Replay interrupts (see Panel
       Replay interrupts).
   * - ``adaptive``
     - Frames at the 240 Hz and 48 Hz ends with the source 400 ppm fast and
       400 ppm slow. No underrun or overflow is counted.
   * - ``hsync_edge``
     - A source a few ppm slower than the raster, so that the blanking
       decision lands inside a stretch line's sync pulse. Every first active
       line has its own ``pix_hsync`` rising edge.
   * - ``timeout``
     - A source pause past V_TIMEOUT. One frame with ``pix_replay`` high is
       counted and sets IRQ_STATUS bits 11 and 12, and the next real frame
       is shown with no old lines.
   * - ``skew``
     - Lane skew of ``DESKEW_DEPTH`` - 2 blocks, with a block left out of one
       lane, a RELOCK and invalid headers on single lanes. Fifteen invalid
       headers in the first 64 blocks after lane 0 locks again must leave it
       locked, and forty take lane 2 out of lock. A control block of a type
       other than ALIGN, whose payload would read as VIDEO words, comes every
       64 blocks and must be ignored.
   * - ``sdp_ecc``
     - Adaptive-Sync and Panel Replay SDPs with no error, single errors in
       data, check and parity bits, and double errors. Six more packets have
       their header placed at a set word of a lane block. Five of them
       straddle two blocks, so that link cycles without a transport word fall
       between their words, and each is counted once. An unknown tag and a
       stray VIDEO word in vertical blanking each count one error.
   * - ``mbist``
     - March C- on all 18 macros through the BIST port, with no failure, and
       the BIST registers over AHB. A table read while ``mbist_en`` is high
       gets ERROR at once. A second start edge is then swept over the end of
       a run, one AHB cycle later on each try and at two phases of the AHB
       clock half a pixel cycle apart. It may be ignored or start a new test,
       but ``mbist_done`` and BIST_STATUS must never show the test done while
       it runs.
   * - ``fault``
     - A stuck bit in line-buffer macro ``gen_bank[6]`` while two frames are
       shown. The words it changes are left out of the pixel check and are
       counted as parity errors in EVENTS, with the PARITY interrupt. BIST
       then fails exactly that macro, a restart with a stuck bit in all 18
       macros fails all of them, and once the faults are lifted a third
       start passes and a clean frame follows. A closing pixel reset clears
       the counts without setting their interrupt bits.

The faults of the ``fault`` run come from the macro models, which take up
to four plusargs ``+fakeram_stuckN=PATH:BIT:VALUE:FROM_NS:UNTIL_NS``. During
the window a read returns VALUE in that bit of every macro whose instance
name contains PATH. Without the plusargs the models behave as the macros do.

The fast grade's design file (``designs/lyrebird_dprx_fast.json``) runs the
same twelve runs on the copies of the testbench and model that
``scripts/fast_bench.py`` writes to ``build/fast``. Each copy differs from its
original in one value. The testbench's pixel period is 0.8695 ns in place of
0.9567 ns, and the source's line is 1,704 link cycles in place of 1,875,
close to the 264 Hz line of 1,704.7 ns.

Assertions in the RTL fail the testbench when they fire. Each is armed only
after its domain's synchronized reset has been seen low on two edges, so
that no assertion fires from a random start before reset. Among others, they
check that no line-buffer macro gets a read and a write in one cycle, the
6-cycle bound from the line count's synchronizer to the first active line's
``pix_hsync``, that the pixel data is valid whenever ``pix_de`` is high in a
live frame, and that a replay table answer never meets its handshake still
busy with the last answer.

Project tests
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - What it checks
   * - ``tests/four_state/run.sh``
     - A four-state simulation of the whole top under Icarus Verilog. No
       control output is unknown after a reset of all domains or of each
       domain alone, every pixel clock gate pulses during the pixel reset,
       and a BIST run ends with ``mbist_done`` high.
   * - ``tests/replay_gates/run.sh``
     - The top under Verilator, with a small testbench that uses the main
       testbench's source model and AHB master. It counts the edges of the
       line-buffer, raster and tracker clock gates. All three run on every
       pixel cycle before Panel Replay and after WAKE, and none gives an
       edge during Panel Replay. Each of 12 REPLAY_DATA reads in Panel
       Replay, nine of them swept over the phase of the pixel clock against
       the AHB clock, gives at least one tracker edge and none of the other
       two, takes at most 10 wait states, and is followed, from two pixel
       cycles after its answer, by 64 cycles without an edge. The test runs
       at either grade (``--grade standard``, the default, or
       ``--grade fast``). At the fast grade it runs a copy of its testbench
       with the pixel period set to 0.8695 ns, and the model copy that
       ``scripts/fast_bench.py`` writes. It reports the grade and fails
       unless the testbench ran at that grade's period.
   * - ``tests/replay_irq_mutants/run.sh``
     - Six mutants of the Panel Replay interrupt logic, each a patch on a
       copy of the sources that the ``replay_irq`` run must fail (see
       Panel Replay interrupts).
   * - ``tests/sdp_wrap_mutants/run.sh``
     - The ``sdp_wrap`` run on the sources of release 1.4, which must pass,
       and on release 1.3's RTL and nine mutants, which must fail (see SDP
       counts through zero).
   * - ``tests/bist_stuck/run.sh``
     - March C- with a stuck-at bit forced into one macro's read data, for
       several macros and both polarities. Exactly that macro's fail bit must
       be set. A clean run passes on all 18 macros.
   * - ``tests/forced_frame/run.sh``
     - V_ACTIVE 8, V_TOTAL_MIN 16, V_TIMEOUT 40 and a source of 38-line
       frames that pauses until a frame is forced and resumes so that its
       next frame arrives in line 6, 7, 8, 9 or 10 of the forced frame (one
       case each). That frame must be discarded and the following five shown
       once each with the model's pixels, with exactly one forced frame and
       one timeout in EVENTS. A last case sends only the discarded frame and
       requires the next forced frame 48 or 49 lines after the first.
   * - ``tests/sync_header/run.sh``
     - One data block of lane 1 or 2 with its first header bit flipped, in
       blank lines 1, 6 and 9 and active lines 3, 8 and 12 of 16-line
       frames. ALIGN_LOSS, IRQ_STATUS bit 4 and LINE_ERRORS must not change,
       STATUS must read aligned on every poll, and both frames of the case
       must be shown, with at most four wrong words in the frame with the
       bad header.
   * - ``tests/bist_restart/run.sh``
     - Two BIST runs with ``mbist_en`` low for 1, 2, 3, 4 or 12 AHB cycles
       between them, the start one cycle after the enable or 40 cycles
       later, and a stuck bit forced in one run and not the other, both ways
       round. ``mbist_done`` must stay low until the new run can have ended,
       and ``mbist_fail``, ``irq``, BIST_STATUS, BIST_FAIL and IRQ_STATUS
       bit 9 must show the new run only.
   * - ``tests/reset_crossing/run.sh``
     - A REPLAY_DATA read with ``pix_rst_n`` asserted at every quarter AHB
       cycle from 0 to 10 cycles after its address phase must end with ERROR
       or with OKAY and its region's entry. A monitor on the ports of each
       of the six handshakes fails on any delivered word that its sending
       end did not offer after the last one delivered, under swept and
       random link, pixel and AHB resets of at least four cycles of their
       clocks.
   * - ``tests/scan_shift/run.sh``
     - A gate-level shift of all 16 chains of the final netlists (the top and
       the lane partition), with cell models that Yosys makes from the PDK's
       Liberty at run time. ``test_mode`` and ``scan_en`` are high, the three
       clocks run together and every other input toggles at random. Each
       ``scan_out`` must follow its ``scan_in`` after exactly the chain's
       length, with the polarity that the traced chain gives, through random
       data, all zeros and all ones, from flops that start at zero, one and
       random values.
   * - ``scripts/flat_timing.sh``
     - Flat static timing of the final netlists and parasitics of both levels
       in OpenSTA, one session per corner and mode: setup at the slow corner,
       hold at the slow and fast corners, in ``func``, ``shift`` and ``mbist``.
       It also reports the clock arrival spread at the port registers, lane
       registers included, and compares hold inside each lane with the lane
       timed alone. Any negative slack, unannotated net or missing report
       fails it.
   * - ``scripts/check_targets.tcl`` and ``make check-final``
     - The targets that the sign-off command does not measure, on the final
       databases: utilization over the core less the keep-out, the SLVT share
       of each level and of all levels, the total cells of all levels, chain
       balance and clock domains, pin sides, macro orientation and the
       keep-out, wires included.

The last four run at either grade, like the replay gate test, and take
about 20 to 45 s a grade. Each takes ``--patch FILE``, which it applies to a
copy of ``rtl/``, and fails if the patch does not apply.

Each project test was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Bad input
   * - Four-state test
     - A module copy from ``tests/cases`` that leaves a flop unreset or a
       clock gate closed in reset.
   * - Replay gate test
     - A copy from ``tests/cases`` whose tracker gate is always open (13 of
       its 15 cases fail at either grade). At the fast grade, a testbench
       whose period line is missing or doubled and a model without its
       source line length each stop the test before it compiles. A testbench
       that does not report its period fails it.
   * - Interrupt mutants
     - An empty patch, which is reported as a surviving mutant.
   * - SDP wrap mutants
     - An empty patch, which is reported as a surviving mutant.
   * - Stuck-bit test
     - A wrong expectation.
   * - Forced-frame test
     - The reverse of the mend of the raster and the writer
       (``tests/cases/forced_frame_unmended.patch``): 6 of 9 checks fail at
       either grade, with four to six frames forced where one is expected.
   * - Sync-header test
     - The reverse of the lane's mend
       (``tests/cases/sync_header_unmended.patch``): 6 of 10 fail at either
       grade, with ALIGN_LOSS counting every bad header and 13, 8 and 4
       lines lost after one in active lines 3, 8 and 12.
   * - BIST restart test
     - The reverse of the registers' mend
       (``tests/cases/bist_restart_unmended.patch``): 16 of 24 fail at
       either grade, with ``mbist_done`` high 8 ns after ``mbist_en`` fell
       and the last run's fail bits.
   * - Reset crossing test
     - The reverse of the handshake's mend
       (``tests/cases/reset_crossing_unmended.patch``): 8 of 49 fail at
       either grade, with two reads answered OKAY with 0 and every
       handshake delivering cleared words.
   * - Scan shift
     - A chain that bypasses one flop (``make scan-shift-case``).
   * - Flat timing
     - A link clock of 700 ps (``make flat-timing-case``).
   * - Target check
     - A chain list that makes one chain 610 flops long.
   * - Floorplan check
     - A square outline, a turned macro, a macro off its M4 tracks and an M2
       wire across the keep-out, each reported by name
       (``make check-floorplan-case``, in CI).

The four newest tests have known gaps:

- The sync-header test flips a header bit and leaves the payload intact, so
  a lane that stored such a block without descrambling it would still pass
  with four wrong words. Lanes 0 and 3 and headers of control blocks, ALIGN
  or of another type, are not tested.
- The BIST restart test keeps one phase between the pixel and AHB clocks,
  and holds the start high for four cycles, so neither a phase sweep nor a
  one-cycle start is run.
- In the reset crossing test only 2 of its 82 reset reads met the answer
  in its crossing. A cleared word equal to a real one, such as a zero
  count, passes the monitors, and so does a repeat of the last word, so a
  wake or relock delivered twice would not be seen. The wake handshake's
  sending end was never reset with a word in flight.
- The forced-frame test runs the case with a discarded frame alone at line
  8 only, and its frames arrive 0.4 line into their line, about 0.65 line
  before the restarted timeout.

On the final netlists and databases of run r09, the scan shift passed all
16 chains and the target check passed. Flat timing failed on the hold of one
scan input in shift mode at the slow corner (-11.3 ps, as sign-off reads it)
and on link hold into lane 0 from the PHY data ports at the fast corner
(-5.1 ps, 6 endpoints), which sign-off, timing the lane from its views, does
not show. Both were fixed for run r10, where the flow times every mode
from its own constraints and the lane's views carry clock slew and derates.
Flat timing has passed in every mode since.

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the testbench must catch 26 and 14 of them. In run r08b six mutants
survived. The late start edges of the ``mbist`` run now catch the one in
``dprx_mbist.sv`` (number 102), which kept ``mbist_done`` set when a start
reached a finished test and cleared it only on a start during a run. A start
edge that reaches the sequencer in the last cycle of a run and in the first
cycle after it then begins a new test with ``mbist_done`` still high, and
BIST_STATUS reads done and running together.

The draw changes a little from run to run. A run from a clean checkout drew,
as its number 17, a mutant that takes ``word_valid`` as always set in the
condition that publishes an SDP (``dprx_sdp.sv`` line 124). The testbench
let it through, and that draw gave 25 of 30. With the mutant, every link
cycle without a transport word between a packet's first and second data word
publishes the packet early, and the second data word publishes it again.
Every packet of the testbench sat inside one lane block, whose words reach
the decoder in successive cycles, and no such cycle arose. :doc:`interface`
(Transport words) defines an SDP as a header and two SDP_DATA words, which
only another word can abort. A packet that straddles two blocks must
therefore be counted once. The ``sdp_ecc`` run now places five packets
across a block boundary, four of them between their two data words, and
checks SDP_COUNT, the fields, ECC_COUNT and the interrupt bits after each
one. On a copy of the RTL with the mutant the run fails at the first of
them, where SDP_COUNT reads 0x20C and 0x20A is expected.

The mutant runs after each testbench change gave these figures. The draw of
the second did not include the SDP mutant, so the copy of the RTL above is
what shows it caught. The last column is the run after the tracker's gate
got its two-cycle tail and the ``replay`` run got its cut table reads (see
below), with the lane checks of the ``skew`` run described after the table.
The decoder's survivor is number 15 or 16, because the draw orders it and
another mutant differently from run to run.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - r08b
     - BIST start sweep
     - Straddled SDPs
     - Tracker gate tail
   * - mutants_percent
     - 86.7 (26 of 30)
     - 86.7 (26 of 30, 3 proved equivalent)
     - 86.7 (26 of 30, 3 proved equivalent)
     - 86.7 (26 of 30, 3 proved equivalent)
   * - control_mutants_percent
     - 90.0 (18 of 20)
     - 95.0 (19 of 20, 1 proved equivalent)
     - 95.0 (19 of 20, 1 proved equivalent)
     - 95.0 (19 of 20, 1 proved equivalent)
   * - Survivors
     - 0, 9, 15, 20, 92, 102
     - 0, 9, 15, 20, 92
     - 0, 9, 15, 20, 92
     - 0, 9, 16, 20, 92
   * - Line and branch coverage
     - 99.3% and 97.6%
     - 99.3% and 97.6%
     - 99.3% and 97.5%
     - 99.3% and 97.5%

Note that the draw over all modules still stands exactly at its bar. A draw
that takes one more of the mutants below, or an equivalence proof left
undecided on a loaded machine, fails the check, so CI runs the top's check
alone. The five survivors change nothing that :doc:`interface` defines, so no
testbench check is written for them, and the testbench cannot raise the
margin. Number 20 is seen by a project test instead.

At the fast grade the same draw catches 26 of 30 and 18 of 20 (run r27c,
``signoff run signoff/lyrebird_dprx_fast.toml --only
design,bench,coverage,mutants``, beside the standard grade's 26 of 30 and
19 of 20). Number 102 survives there as well as the five above. The late
start edges of the ``mbist`` run are placed in AHB cycles, and at the fast
grade's pixel period the starts at delays 1,113 to 1,117 never reach the
sequencer in the last cycle of a run, which the standard grade's start at
delay 1,229 does. This is a miss of the fast grade's bench, which the
locked testbench cannot close. Both bars still pass at the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - Change
     - Why the testbench misses it
   * - 0, ``dprx_line_writer.sv`` line 259
     - A staged line-buffer write that waits for its macro is overwritten by
       the next word.
     - A staged write waits only when the writer wants one macro in two
       cycles running. That needs a line that ends on a word of macro 0 of
       slot 0 and, in the next cycle, the first word of a frame. The
       transport puts at least a BS and a BE between them, and the writer
       takes each word as soon as it arrives, so the two never reach it in
       successive cycles. An instrumented copy of the RTL saw no wait in any
       testbench run.
   * - 9, ``lyrebird_dprx.sv`` line 745
     - The PARITY flag is also raised when the parity count is zero and its
       held copy is not.
     - The count and its held copy are cleared together by a pixel reset,
       and the count only rises and saturates, so the copy is never above
       the count.
   * - 15, ``dprx_secded_decode.sv`` line 64
     - A word with even overall parity has the bit flipped that its syndrome
       points at.
     - Such a word has a double error, which is counted and drops its
       packet, so the flipped bit is never published. A formal equivalence
       check of ``dprx_sdp`` against its mutated copy (SymbiYosys, PDR
       engine) proves that none of its outputs changes.
   * - 20, ``dprx_pix_ctrl.sv`` line 99
     - The replay tracker's clock gate is always open.
     - Outside Panel Replay the gate is open anyway. During replay the
       tracker only serves table reads, and a read that finds the gate open
       is answered up to two pixel cycles sooner. In the ``replay_irq`` run
       this takes one AHB wait state off some reads (8 instead of 9), which
       stays within the wait states that :doc:`interface` gives for
       REPLAY_DATA, and an earlier answer breaks none of its rules. No port
       shows the gated clock. The testbench cannot watch the gate's output
       either, because sign-off fails a testbench that reaches inside the
       design, and the same testbench runs on the flat netlists. The project
       test ``tests/replay_gates/run.sh`` watches the gate inside the RTL
       and fails on a copy with the mutant's change at both grades.
       Sign-off still counts the mutant as a survivor, because its draw runs
       only the testbench.
   * - 92, ``dprx_lane.sv`` line 219
     - Lane 0's skid register keeps its beat through a flush.
     - The beat outlives only a one-cycle flush that finds the unaligned
       deskew holding lane 0 at the first beat of an ALIGN block. The kept
       beat is then that block's second beat, which the deskew discards
       before it aligns, and the lane's FIFO is flushed as before. The
       ``skew`` run reaches this case four times, and with a copy of the
       mutant every output of the top follows the same trace as without it.

The lane's check (``signoff/dprx_lane.toml``) runs the same testbench. It
caught 30 of 30 and 18 of 20, and now catches 30 of 30 and 20 of 20 with 100%
of lines and branches covered. Its two control survivors are caught by the
``skew`` run. Number 97 (``dprx_lane_lock.sv`` line 32) starts the error
count at 4 when a lane locks, so that 12 invalid headers in the first 64
blocks take the lane out of lock instead of 16. The run now sends 15 invalid
headers on lane 0 just after it locks again. Number 91 (``dprx_lane.sv`` line
166) commits every block of a locked lane, whatever its type, to the deskew
FIFO. The other control blocks of the run had a payload of zeros, which reads
as FILL words once merged, and the mutant left the pixel port unchanged.
Their payload now reads as VIDEO words, and with the mutant the first frame
shows those words as pixels (pixel pair 430 of line 0 reads 1c3a54b01c3a54b).

One fault of the RTL was found while the tracker's gate was examined (case
V1 in :doc:`design_review`). If an AHB reset cut a REPLAY_DATA read during
Panel Replay, the pixel side dropped the request, and the tracker's gate
closed before the tracker had answered. When the reset ended, the held answer
tripped the RTL assertion on the answer handshake, and with assertions off the
next REPLAY_DATA read returned the cut read's region instead of its own. The
tracker's gate now stays open for two pixel cycles after the request falls.

On the RTL before the fix, the ``replay`` run of that time failed at the
assertion on the answer handshake. With that assertion taken out of a copy,
as in the mutant runs, it failed at two of the 12 cut points, where region 6
read 17a42 and 035ea was expected. It passed on the RTL with the fix.

Panel Replay interrupts
-----------------------

Bits 11 and 12 of IRQ_STATUS and IRQ_ENABLE, which :doc:`interface` defines
under Panel Replay interrupts, came with release 1.2. That release was signed
off as an ECO on release 1.1's database in run r21. The sources have held its
register change and its testbench since commit 3cc17fb.

Sign-off accepts at most 12 runs in a bench, so ``replay_irq`` takes the
place of the earlier ``replay`` run. It begins with the Panel Replay checks
given in the table of testbench runs and then goes on with the steps below.
The case numbers count the rows of the table under Panel Replay interrupts
in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - What it checks
   * - End of the Panel Replay run
     - Only bit 12 is set. After each of the twelve AHB resets during Panel
       Replay the first sample only loads the copy, so the end is reported
       and the entry is not (case 1).
   * - IRQ_ENABLE
     - A write of all ones reads back 0x1FFF, and bit 12 set while only
       bit 11 is enabled leaves ``irq`` low (case 6).
   * - Entry against a clear
     - A write of 1 to both bits completes in the cycle in which the entry
       sets bit 11. Bit 11 stays set, bit 12 is cleared and ``irq`` rises
       one cycle later (cases 5 and 6).
   * - Pixel reset
     - Panel Replay ends, which sets bit 12 and raises ``irq``. Clearing the
       bit lowers ``irq``. Once the reset ends, Panel Replay starts again
       and sets bit 11, which leaves ``irq`` low because bit 11 is now
       disabled (cases 2 and 6).
   * - Pixel reset at the entry
     - Two more pixel resets cut the new Panel Replay after one pixel
       cycle, once between two ``ahb_hclk`` edges and once across one. The
       first sets neither bit and the second sets both.
   * - ``mbist_en`` during Panel Replay
     - Panel Replay ends, and the end meets a write of 1 to both bits,
       which leaves bit 12 set. Once ``mbist_en`` falls, Panel Replay
       starts again and sets bit 11 (cases 4 and 5).
   * - AHB reset
     - An IRQ_STATUS read in the first cycle after the reset returns 0 with
       OKAY, and no bit is set while Panel Replay goes on (case 1).
   * - Link reset
     - Panel Replay ends with bit 12 and ``irq``, and it is not entered
       again (case 3).
   * - WAKE at the entry
     - With the source 150 ppm fast, WAKE writes are aimed so that
       ``phy_standby`` falls 8 pixel cycles after the entry, 3.5 and 1.5
       cycles before it, and then 2.5 cycles before it until Panel Replay
       lasts one pixel cycle. Each time ``pix_replay`` must rise at the
       predicted edge and stay high for the number of cycles that
       :doc:`interface` gives, and the two bits must report it together or
       not at all. The run ends with clean frames.

In the verification run of 3cc17fb, as in run r21, Panel Replay started
again 249 ns after the pixel reset and 251 ns after ``mbist_en`` fell. The
WAKE writes gave 13, 0, 2 and 1 pixel cycles of Panel Replay. Both bits
reported each of the three intervals, and neither was set when Panel Replay
was not entered.

Verification run of 3cc17fb
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock, design, bench, coverage and mutant checks were run on the sources
of commit 3cc17fb for both levels, with their output in ``build/verif_top``
and ``build/verif_lane``::

   signoff run signoff/lyrebird_dprx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verif_top
   signoff run signoff/dprx_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif_lane

Every check passed at both levels, and both runs ended with SIGNOFF PARTIAL,
because ``--only`` leaves the other checks out. Gate-level runs were not
made. They last ran in run r21, on the ECO's netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Top level (``build/verif_top``)
     - Lane partition (``build/verif_lane``)
   * - Line coverage
     - 99.3% (1,362 of 1,371)
     - 100% (205 of 205)
   * - Branch coverage
     - 97.5% (576 of 591)
     - 100% (118 of 118)
   * - mutants_percent
     - 86.7 (26 of 30, 3 proved equivalent)
     - 100 (30 of 30, 1 proved equivalent)
   * - control_mutants_percent
     - 95.0 (19 of 20, 1 proved equivalent)
     - 100 (20 of 20)
   * - Survivors
     - 0, 9, 15, 20, 92
     - None

The top's figures are those of release 1.2 in run r21. Nine lines and 15
branches stay uncovered, as in release 1.1, and every line and branch of the
interrupt logic is reached. The survivors are the five described under
Surviving mutants, with the decoder's as number 15, as in ``make signoff``'s
run of r21. No mutant survived that had not survived before, and the draw
holds no mutant of the interrupt logic.

Mutants of the interrupt logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the draw misses the interrupt logic, six mutants of it are kept as
patches on ``rtl/dprx_regs.sv`` in ``tests/cases/replay_irq_mutants``. They
were first made by hand for release 1.2 and run on an earlier version of
``replay_irq``. ``tests/replay_irq_mutants/run.sh`` now runs them on the
testbench in ``tb/``. For each patch it copies ``rtl``, ``tb`` and ``model``
to a folder under ``build/replay_irq_mutants`` (``--work`` names another),
applies the patch and runs ``replay_irq`` under Verilator, with the files
and plusargs that ``design.json`` gives the bench. A clean copy must pass
first, and every mutant must fail. A mutant that passes, or a copy that
cannot be patched, built or run to a verdict, fails the script. Patch files
given as arguments take the place of the six. The mutants are built and run
four at a time, and the script takes about three minutes.

In the verification run of 3cc17fb the clean copy passed and every mutant
failed, at the same step as on the earlier version of the run:

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Patch
     - Change
     - First failure in ``replay_irq``
   * - ``primed_reset_high``
     - The flag that marks the first sample after an AHB reset
       (``replay_primed``) resets to 1.
     - End of the Panel Replay run, where IRQ_STATUS reads 0x1C00. Bit 11
       is set beside bit 12, because an AHB reset during Panel Replay
       reported an entry.
   * - ``entry_on_fall``
     - Bit 11 is set when the copy falls instead of when it rises.
     - End of the Panel Replay run, where IRQ_STATUS reads 0x1C00.
   * - ``exit_while_high``
     - Bit 12 is set in every cycle in which the last sample of the copy is
       high, not only when the copy falls.
     - Entry against a clear, where IRQ_STATUS reads 0x1C02 with bit 12 set
       during Panel Replay.
   * - ``clear_low_bits``
     - A write of 1 clears bits 10 to 0 of IRQ_STATUS only.
     - Entry against a clear, where IRQ_STATUS reads 0x1C02 with bit 12
       still set.
   * - ``enable_low_bits``
     - IRQ_ENABLE takes bits 10 to 0 only.
     - IRQ_ENABLE, where a write of all ones reads back 0x7FF.
   * - ``clear_wins``
     - A write of 1 wins over an event in the same cycle.
     - Entry against a clear, where ``irq`` does not rise one cycle after
       the entry that met the write.

The script was also given an empty patch
(``tests/replay_irq_mutants/run.sh /dev/null``) and a patch that changes
only a comment. It reported both mutants as surviving and failed. A patch
that no longer applied was reported as not run and failed it as well.

SDP counts through zero
-----------------------

Release 1.4 is a metal-only ECO on release 1.3. Its one register change is
given in :doc:`interface` (SDP counts and resets): the packet that wraps an
SDP count to zero sets bit 0 or 1 of IRQ_STATUS. The folders ``rtl``, ``tb``
and ``model`` keep release 1.3's sources, and the change is carried as two
patches, applied in name order with ``patch -p1`` to a copy of the three
folders in ``build/eco``. ``designs/lyrebird_dprx_eco.json`` takes its
sources from that copy. Its bench keeps the twelve runs of release 1.3 with
``sdp_wrap`` in place of ``sdp_ecc``, because the design check of the
sign-off command accepts at most 12 runs (``bench/runs: 13 runs (at most
12)``). The ``sdp_wrap`` run contains the steps of ``sdp_ecc`` unchanged, so
no released check is lost.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Patch
     - Change
   * - ``eco/sdp_wrap_rtl.patch``
     - The change flags of the two SDP counts in ``lyrebird_dprx.sv`` take
       any change of the count, as the frame flag does, without the
       condition that the count is non-zero.
   * - ``eco/sdp_wrap_tb.patch``
     - Adds the ``sdp_wrap`` run. The source can send several SDPs after
       one BS, and the model's SDP counts wrap at 256. They saturated at
       255 before, a value that no earlier run reached. The ``sdp_ecc`` run
       and its task are kept as released.

The run first calls the task of ``sdp_ecc``, which brings the link up and
checks 21 SDPs with and without ECC errors, the refused accesses and the
symbol errors. Those packets leave both SDP counts non-zero. Without a
second bring-up, the run then enables bits 0 and 1 alone in IRQ_ENABLE and
sends SDPs back to back in lines of vertical blanking, at most 320 to a
line, so that a line carries 960 words as an active line does. After each
step below it checks SDP_COUNT, AS_SDP0, AS_SDP1 and PR_SDP0 against the
model, and bits 0 and 1 of IRQ_STATUS and ``irq`` against the step's
outcome, then clears both bits. The model's SDP state starts from zero at
the link reset that follows the ``sdp_ecc`` steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Outcome checked
   * - Link reset after the ``sdp_ecc`` steps
     - Both counts read non-zero and neither bit is set before the reset.
       After it the counts and fields read 0, and neither bit is set.
   * - 255 SDPs of each kind, alternating
     - SDP_COUNT reads 0xFFFF, and both bits are set.
   * - One Adaptive-Sync SDP
     - Its count wraps to 0 and sets bit 0 alone.
   * - One Panel Replay SDP
     - Its count wraps to 0 and sets bit 1 alone.
   * - Four link resets, each after 3 Adaptive-Sync and 5 Panel Replay SDPs
     - The counts and fields read 0, and neither bit is set. The resets
       start 0, 4, 8 and 12 link cycles after a multiple of 16 cycles from
       the end of the last link reset, so that they meet the crossing of the
       counts in both states of its request.
   * - 2 and 6 more SDPs, then an AHB reset
     - The new SDPs set both bits. After the reset the counts are kept and
       neither bit is set, and one SDP of each kind then sets both bits.
   * - Pixel reset
     - The counts are kept, and neither bit is set.

The figures below come from the bench that ``tests/sdp_wrap_mutants/run.sh``
built for its patched copy, run five times from the project's root as
``/usr/bin/time WORK/patched/obj/bench +test=NAME +period_ns=1.0``. The
simulated time is the one that Verilator gives with ``$finish``. The run
time is the median of the five, with the lowest and highest in parentheses.
The host was shared, with a load average of about 10 on 15 CPUs, so the run
times spread widely.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Run
     - Simulated time
     - Pixel cycles
     - Verilator run time
   * - ``sdp_wrap``
     - 119 us
     - 124,471
     - 1.02 s (0.85 to 1.13 s)
   * - ``sdp_ecc``
     - 82 us
     - 86,205
     - 0.81 s (0.70 to 0.97 s)
   * - ``workload``
     - 129 us
     - 134,397
     - 1.44 s (0.95 to 1.59 s)

The ``sdp_ecc`` steps take 82 us of the ``sdp_wrap`` run, and the wrap and
reset steps the remaining 37 us.

Sign-off's design and bench checks were run on the ECO's configuration after
``make eco-sources`` (``signoff run signoff/lyrebird_dprx_eco.toml --only
design,bench -j 4``). Both passed, with ``bench/runs: 12 runs (at most
12)`` and every run at ``BENCH PASS``, and the command ended
``SIGNOFF PARTIAL`` because the other checks were not selected:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        17 of 17 items passed, 41 s

On release 1.3's RTL the run passes the ``sdp_ecc`` steps and fails at both
wraps:

.. code-block:: text

     103470.530 ns  ERROR  Adaptive-Sync count wrapped: IRQ_STATUS bits 1 and 0 read 00, expected 01
     103470.530 ns  ERROR  Adaptive-Sync count wrapped: irq is 0
     105350.530 ns  ERROR  Panel Replay count wrapped: IRQ_STATUS bits 1 and 0 read 00, expected 10
     105350.530 ns  ERROR  Panel Replay count wrapped: irq is 0
   BENCH FAIL

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

Nine mutants of the fixed flags and of the resets are kept as patches in
``tests/cases/sdp_wrap_mutants``. The same folder holds
``release_1.3_rtl.patch``, which takes the two flags back to release 1.3's
RTL and is run as one more case. ``tests/sdp_wrap_mutants/run.sh`` copies
``rtl``, ``tb`` and ``model`` for each case to a folder under
``build/sdp_wrap_mutants`` (``--work`` names another), applies the case's
patch and runs ``sdp_wrap`` under Verilator, with the files and plusargs
that ``design.json`` gives the bench. The clean copy, without a patch, must
pass first, and then every case must fail. A case that passes, or that
cannot be patched, built or run to a verdict, fails the script. Patch files
that you give as arguments take the place of the ten.

A run of ``tests/sdp_wrap_mutants/run.sh --work WORK`` passed in 431 s with
four cases built at a time. The clean copy passed in 83 s, and the script
ended with ``10 cases: 10 caught, 0 survived, 0 could not be run``. Release
1.3's RTL failed at the wrap of the Adaptive-Sync count.

The table gives the step of the ``sdp_wrap`` run that catches each mutant,
read from the first failing line of its run log, and whether the run still
reaches the link reset at phase 12 before it stops. The testbench stops at
its fifth error.

.. list-table::
   :header-rows: 1
   :widths: 24 34 30 12

   * - Mutant
     - Change
     - Caught by
     - Phase 12 reached
   * - ``adaptive_sync_guard``
     - The Adaptive-Sync flag keeps the condition that the count is
       non-zero.
     - Wrap of the Adaptive-Sync count
     - Yes
   * - ``panel_replay_guard``
     - The Panel Replay flag keeps that condition.
     - Wrap of the Panel Replay count
     - Yes
   * - ``flags_swapped``
     - The Adaptive-Sync count sets bit 1 and the Panel Replay count bit 0.
     - First packet of the ``sdp_ecc`` steps
     - No
   * - ``count_not_change``
     - Each flag follows a non-zero count instead of a change.
     - First packet of the ``sdp_ecc`` steps
     - No
   * - ``held_kept_on_link_reset``
     - The crossing of the counts is reset by the AHB reset alone, so a
       link reset leaves its held copy.
     - Link reset that ends the ``sdp_ecc`` steps, at phase 0
     - No
   * - ``counts_kept_on_link_reset``
     - A link reset leaves both counts.
     - Link reset that ends the ``sdp_ecc`` steps, at phase 0
     - No
   * - ``primed_reset_high``
     - The flag that drops the first copy after an AHB reset resets to 1.
     - AHB reset
     - Yes
   * - ``primed_without_snapshot``
     - That flag is set one cycle after the AHB reset, before any copy.
     - AHB reset
     - Yes
   * - ``counts_cleared_by_ahb_reset``
     - The SDP decoder is also reset by the AHB reset.
     - AHB reset
     - Yes

The first failing line of each case, as the script printed it:

.. code-block:: text

   adaptive_sync_guard          103470.530 ns  ERROR  Adaptive-Sync count wrapped: IRQ_STATUS bits 1 and 0 read 00, expected 01
   panel_replay_guard           105350.530 ns  ERROR  Panel Replay count wrapped: IRQ_STATUS bits 1 and 0 read 00, expected 10
   flags_swapped                 16050.530 ns  ERROR  IRQ_STATUS reads 00000402, expected 00000001 (mask 0000000f)
   count_not_change              16060.530 ns  ERROR  IRQ_STATUS reads 00000401, expected 00000000 (mask 0000000f)
   held_kept_on_link_reset       84190.530 ns  ERROR  after the link reset that ends sdp_ecc: IRQ_STATUS bits 1 and 0 read 11, expected 00
   counts_kept_on_link_reset     84166.530 ns  ERROR  SDP_COUNT reads 0000030d, expected 00000000 (mask ffffffff)
   primed_reset_high            116988.530 ns  ERROR  after the AHB reset: IRQ_STATUS bits 1 and 0 read 11, expected 00
   primed_without_snapshot      116988.530 ns  ERROR  after the AHB reset: IRQ_STATUS bits 1 and 0 read 11, expected 00
   counts_cleared_by_ahb_reset  116964.530 ns  ERROR  SDP_COUNT reads 00000000, expected 00000602 (mask ffffffff)
   release_1.3_rtl              103470.530 ns  ERROR  Adaptive-Sync count wrapped: IRQ_STATUS bits 1 and 0 read 00, expected 01

No mutant is caught first by one of the four link resets at phases 0, 4, 8
and 12. Note that ``held_kept_on_link_reset``, the mutant that those resets
are meant for, is caught by a different step. The link reset that ends the
``sdp_ecc`` steps meets the crossing at phase 0 and catches it first. Of the
four resets, the one at phase 4 misses it, and those at phases 0 and 8 catch
it again. The fifth error comes after the reset at phase 8, so the reset at
phase 12 is not reached. In a scratch copy of the testbench with a limit of
50 errors, the reset at phase 12 caught it as well.

The held copy survived a first version of the run, which reset the link
once. Whether that copy reaches the registers depends on the state of the
crossing's request when the reset meets it, and the single reset met the
state in which it is lost. A copy of the run that reset the link at each of
the 16 phases caught the mutant at phases 0, 1 and 6 to 15, so the run now
resets the link at four phases. The run keeps the four resets although the
reset after the ``sdp_ecc`` steps already catches the mutant, because a
single reset meets the request in one state only.

The script was also given an empty patch file, which it reported as a
surviving mutant (``case empty: SURVIVED, the run passed``). It failed with
exit status 1 (``1 cases: 0 caught, 1 survived, 0 could not be run``).

In run r26, sign-off of release 1.4 ran the twelve runs of its bench on the
final netlist as well, each from four start states (all ones and three
seeds), and every ``sdp_wrap`` run passed. Each of them reports the wrap of
the Adaptive-Sync count at 103,470 ns (``IRQ_STATUS bits 1 and 0 read 01``)
and of the Panel Replay count at 105,350 ns (``read 10``), as the RTL run
does. The same sign-off ran its own mutants on release 1.4's sources, and
caught 26 of 30 and 19 of 20, with the five survivors of release 1.3.
