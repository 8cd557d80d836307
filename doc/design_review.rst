Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second round read the plan and the
requirements again. Each row gives the failing case, its severity, the fix that
the specification now carries (or why there is none) and the bench run or
check that covers it. Bench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``run`` falls at edge 4 at a feeder. The read issued at edge 3 is
       captured at edge 4 over the word read at edge 2, which was never
       launched, so steps k and k+1 come out as k+1, k+1 in every subblock.
     - high
     - The SRAM read is the first stage that the stall holds. While ``run`` is
       low the macro re-reads its last word. Port writes never wait for the
       output side.
     - ``test=stall`` (1 to 6 cycles mid-window, at a window boundary, at a
       pass seam, in the drain), RTL assertion on the capture register
   * - R2
     - ``ext_ready`` falls just before edge 0 while beat D0 is shown. A port
       register that sees only the registered ready loads D1 at edge 0, so D0
       is lost or reordered.
     - high
     - The raw ``ext_ready`` holds the output register and the FIFO read side.
       The registered copy starts the stall.
     - ``test=backpressure`` with seeds 1 and 2, scoreboard takes every beat
       once and in order
   * - R3
     - ``hresetn`` alone after an odd number of commits clears a toggle
       crossing, and the core takes a cleared table. ``rst_n`` alone after an
       even number leaves the core on reset tables.
     - high
     - Four-phase request and acknowledge, so a reset returns only its own
       side to idle. After ``rst_n`` the core asks for both tables once.
     - ``test=fabric_reset``, ``test=core_reset``
   * - R4
     - A branch-metric range of 160 lets two candidates differ by 640, which
       reads as -384 in 10 bits, so the worse path survives.
     - high
     - Branch metrics, a priori term included, lie in 0 to 127, so a compare
       differs by at most 508.
     - model compares wrapped and wide metrics on the extreme frames,
       ``test=extremes``, RTL assertion on every compared difference
   * - R5
     - The table copy of a stage is loaded in the cycle its first user reads
       it, so a pass after the first begins with the other carrier's table,
       and LLRs in the extrinsic pipeline take the next pass's n.
     - medium
     - A pass-start marker travels with the step, each stage loads its own
       copy one cycle ahead, and n travels with each LLR.
     - ``test=seam`` (tables differ in every tap, n = 7 and 0)
   * - R6
     - Pass 1 had no sample source, and the sustained throughput window was
       unstated.
     - medium
     - Every pass reads its samples from SRAM. The sustained figure counts
       from the cycle A1 may start, and the end-to-end figure is printed
       beside it.
     - ``test=workload`` prints both figures, ``test=single`` has sample gaps
   * - R7
     - The tile flop estimate left out listed registers, so the tile and the
       row outgrew the outline.
     - medium
     - 3,300 flops at W = 16 in the plan, outline recomputed, four scan chains
       a tile.
     - first synthesis at W = 16 and W = 24, recorded in ``runs/``
   * - R8
     - At W = 23 a buffer direction tied to the window index rewrites step 0
       of the last window before it is read.
     - low
     - The direction toggles every period.
     - bench at the chosen W and at W = 20 (``make bench-w20``)
   * - R9
     - The kit's 256x64 model ORs a write into the old word, and the 64x256
       has only a stub.
     - medium
     - Each wrapper's macro has a plain-write model of our own, named at
       sign-off.
     - every three-pass run rewrites each a priori and boundary word

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A decoder that waits for ``ext_valid`` before it raises ``ext_ready``
       hangs the block, because the stall holds every tile and no beat is
       ever made.
     - high
     - The interface requires that ``ext_ready`` never waits for
       ``ext_valid``. The stall bound of four cycles from ready falling
       leaves no other way. An empty output register loads while
       ``ext_ready`` is low, so an existing beat is always shown.
     - bench assertion on its decoder, ``test=stall``
   * - S2
     - A table rewritten in five AHB writes during traffic reaches the core
       torn, or changes between the passes of one frame.
     - medium
     - A commit per table crosses the whole table and its scale into a
       pending copy, which the slot takes when it starts pass 1. A commit
       while the crossing is busy is remembered.
     - ``test=commit``
   * - S3
     - ``hresetn`` during a table crossing clears the held data while the
       request is already in the core's synchronizer, so the core captures
       zeros or a mix.
     - high
     - The holding register has no reset and is loaded only when request and
       synchronized acknowledge are both low.
     - ``test=fabric_reset`` (reset at each phase of the handshake)
   * - S4
     - After ``rst_n`` alone in mid-frame, beat 200 of the old frame is taken
       as beat 0 of a new one, and every later frame is misaligned.
     - medium
     - A core reset requires the front end and the decoder to drop partial
       frames and a priori and to restart at beat 0. They take the same
       reset.
     - ``test=core_reset``
   * - S5
     - ``hresetn`` is released at the pin, but a synchronizer keeps the
       register file in reset for two more cycles, so a write in the first
       cycle after release completes with OKAY and changes nothing.
     - medium
     - ``hresetn`` is released synchronously to ``hclk``, as AHB requires, and
       the fabric logic takes it directly with no synchronizer.
     - ``test=fabric_reset`` (write in the first cycle after release)

Window length of 24
-------------------

The change of ``WINDOW`` from 16 to 24, with the removal of ``stp_slot`` and
the fifth scan chain of each tile, was reviewed by two reviewers apart, each
of whom read only the specification and the change. They worked the 8-step
last window,
the seam bubble, the window buffer's address direction and the boundary
memory at 22 windows through the specification, ran the model and the bench
at every W from 16 to 24, and drove a single tile from the tile interface
against the model at W = 16, 17, 21, 23 and 24, with seams between every pass
number, different tables and scales on each side, 0 to 5 idle periods and
random stalls. Neither found a fault in the RTL, and both found W1 and W2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The throughput section added a 16-cycle bubble for each of the six
       passes of the workload and gave about 7.3 steps per cycle. In
       A1 B1 A2 B2 A3 B3 the bubbles after A1 and B1 fall inside the wait of
       A2 and A3 for their a priori, so only the seam from A3 to B3 adds one.
       The bench counts 3,319 cycles (7.405), 56 more than at W = 16.
     - low
     - The specification gives 3 x 16 + 16 cycles over W = 16, about 7.4.
     - ``test=workload`` (``FIGURE cycles``)
   * - W2
     - The floorplan still gave the W = 16 tile outline of 85.536 x 59.400 um
       at 58%, which W = 24 would fill to about 62%.
     - low
     - The tile outline is resized from the routed W = 24 tile, and the
       specification derives both outlines.
     - ``scripts/check_floorplan.py`` on the routed tile
   * - W3
     - No bench run had three frames back to back. At W = 24 pass 1 of a
       third frame can start in the period right after B3, a top-level seam
       from pass 3 to pass 1 that no run reached. Pass 2 right after the
       other slot's pass 1 was not reached either.
     - medium
     - None needed in the design. The tile was driven through both seams
       and matched the model.
     - ``test=seam`` (its three-frame part, also ``test=continuous``)
   * - W4
     - The seam case runs slot 1 at scale 0, so a fault in slot 1's table or
       scale copy at a seam shows only where the workload case has a seam
       from slot 1 to slot 0.
     - low
     - None needed in the design. The three-frame case runs scales 6 and 5
       on the two slots across seams in both directions.
     - ``test=seam`` (its three-frame part)
   * - W5
     - Case files existed only for W = 16, 20 and 24, whose window counts are
       all even. A buffer direction that toggled by window index would fail
       only at an odd count, so no run could catch it.
     - low
     - Case files for W = 17 (31 windows, a last window of 2 steps) are
       generated beside the others.
     - ``WINDOW=17 bash tb/run.sh``

Checked and found sound: the 8-step last window (forward idle for 16 cycles,
backward run in the first 8 cycles of the next period, LLR latency of
2 W + 9 tile cycles for every step), the table and scale copies across a seam
after a short window, the buffer's address direction for odd and even window
counts (W = 17, 21, 23 and 24), the boundary words of 22 windows (slot s on
words 32 s to 32 s + 21, the held word 0, two words from windows 20 and 21 in
one period), counter and address widths (lint clean at every W tried), the
scan split of 4,655 flops into five chains of 931, and the tile and top
scan port wiring. Lint also showed that the boundary unit's last tile
elaborates a read of bits 719 to 640 of the boundary word in a branch that
is never taken, since tile 7 starts its last window from equal metrics.
Nothing there reaches a register.

Release 1.1: symmetric extrinsic saturation
-------------------------------------------

Release 1.1 clips the extrinsic output at -31 instead of -32 and is made as an
ECO on the routed 1.0 layout. The rows below list what the change could break
and the run or check that answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A -32 could still reach ``llr_data`` through another path, such as an
       entry of the reversal buffer that is read before it is written, or a
       second driver of the buffer's write data.
     - high
     - None needed. The reversal buffer is written only from the extrinsic
       unit's output, and every read follows the write of the same window.
       The ECO changes bit 0 ahead of the buffer, so every entry takes the
       new value.
     - ``test=saturation`` counts -32 at every tile output, and every other
       run compares every output with the 1.1 model. The routed 1.1 tile is
       proved against the 1.1 RTL (sign-off ``rtl`` and ``equiv``).
   * - E2
     - The n = 0 end: a scale of 0 must still give 0 for every input, also
       for the largest negative X.
     - low
     - None needed. Y = floor(4 / 8) = 0 never reaches the clip.
     - The model's tests at n = 0, and the bench runs whose slots use scale 0
       (``test=seam``).
   * - E3
     - The n = 7 end: Y reaches -1445 before the clip, so a fault in the
       compare on the wide value could let a large magnitude wrap.
     - medium
     - None needed. The compare is made on the full 14-bit rounded value,
       as in 1.0.
     - ``test=saturation`` drives Y to -33, -32 and -31 at n = 1 and at
       n = 7, and then runs the extremes frames, which drive the largest
       magnitudes.
   * - E4
     - Scan and reset: new cells could break a chain or bring an unknown into
       a register after reset.
     - medium
     - None needed. The ECO adds three combinational gates and no register,
       so the chains and the reset values are those of 1.0.
     - Scan shift simulation through all 48 chains and the four-state reset
       simulation on the 1.1 layouts. Sign-off ``frozen`` holds the clock
       tree and its sinks to 1.0.
   * - E5
     - The tile's output timing: the new gates lengthen a path inside the
       tile, and a change in the tile's timing views would reach the top's
       budgets.
     - medium
     - None needed. The gates sit between the extrinsic registers and the
       reversal buffer's word registers, a path inside the tile with over
       160 ps of slack after the ECO. ``llr_data`` still leaves from its own
       output registers.
     - Tile sign-off ``slack``, the ECO stage's report of the changed path,
       and flat timing through the hierarchy on the 1.1 layouts.
   * - E6
     - The a priori input must still accept -32 from the decoder, since the
       change is to the output range only.
     - medium
     - None needed. The input path is unchanged.
     - The model's tests with a priori -32, and the extremes frames inside
       ``test=saturation``.
   * - E7
     - The sign-off bench takes at most 12 runs, so the new run could not be
       added beside the others.
     - low
     - In the 1.1 bench ``test=saturation`` takes the place of
       ``test=extremes`` and runs the extremes frames after its own, from
       both resets. ``make eco-bench`` runs all 13 runs, extremes alone too.
     - ``test=saturation``, ``make eco-bench``

1 GHz grade
-----------

The grade's plan carried four known faults (G1 to G4). Its own plan (the ACS
form, the BMU and extrinsic stages, the top's stages, the scan ports in
``func``, the tile outline and the floorplan) was then read by one reviewer
who had no part in it, before its RTL was written. The reviewer measured paths
on copies of the routed 1.1 netlists with only the period changed to 1,000 ps,
and found G5 to G12. Slacks in the last column come from the grade's layouts
at 1.000 ns: the trial runs of ``runs/release-2.0.rst`` and its release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The routed 1.1 tile fills 58.4% of its core, and the new registers
       (about 95 um2 planned) do not fit under 59%.
     - high
     - The grade's tile has its own outline, 92.286 x 69.120 um, sized from
       its routed trial at 58%. The extra height comes from the band gap, the
       spine margins and the top margin, and the SRAMs stay in place.
     - ``make unit-table``, target check ``utilization``,
       ``make grade-checks`` (outline, pins and SRAM places against 1.0)
   * - G2
     - The budget left out the clock terms, and every BMU stage misses by
       about 150 ps at 1.000 ns, so moving logic between stages frees
       nothing.
     - medium
     - Both BMUs get a fifth register stage. Slacks at 1.000 ns are judged on
       the grade's own placed and routed layouts.
     - ``make unit-table`` (placed slack per unit), sign-off ``slack``
   * - G3
     - The top's worst paths at 1.176 ns (scan ports, SRAM read captures) fail
       at 1.000 ns, and the run-enable fan-out from edge 3 to edge 4 was not
       among the stall stages checked.
     - medium
     - The scan ports' functional budget outside the block is a token
       100 ps, with the reason in the constraints. The top is implemented again at 1.000 ns,
       and its SRAM captures close there without a new register. Flat timing
       reports the fan-out of every edge-3 run enable with the stall path.
     - flat timing ``func`` at SS and FF, sign-off ``slack`` at the top
   * - G4
     - A stage in one BMU alone gives every LLR the next window's alpha, and
       a fixed reversal delay puts every LLR in the wrong reversal entry once
       a depth changes.
     - low
     - One BMU module serves both sides. The reversal delay is
       ``BMU_DEPTH + EXTRINSIC_DEPTH``, and assertions check each unit's
       depth and that the delay is at most W.
     - the locked bench, bit-exact, in all 13 runs
   * - G5
     - Top input ports at 1.000 ns on the 1.1 netlist: raw ``ext_ready`` to
       the output port clock gate -81.6 ps, ``smp_valid`` to the feeder's
       accept registers -25.1 ps. The gate's clock is 180 ps early against
       the port reference.
     - high
     - None in the RTL. The top implemented again at 1.000 ns sizes these
       paths. The port budgets are unchanged.
     - top sign-off ``slack`` and ``constrained`` at 1.000 ns
   * - G6
     - The boundary SRAM write side (``boundary_read`` through the write
       select into ``wd_in``) is at -61.9 ps on the 1.1 netlist. The SRAM
       views are typical only, so these slacks are estimates.
     - high
     - None in the RTL. The grade's top repairs the path.
     - top sign-off ``slack``
   * - G7
     - Tile paths outside the BMU and extrinsic unit fail on the 1.1 netlist:
       tap sums into the BMUs' ``sums`` -51.1 ps, window buffer reads -17.5 ps,
       extrinsic output into the reversal store -7.1 ps, ``bnd_out``
       -20.3 ps.
     - medium
     - None in the RTL. The grade's tile is synthesized for 1.000 ns, so
       these paths are sized for it.
     - tile sign-off ``slack``, ``make unit-table``
   * - G8
     - An eight-way maximum in a stage of its own leaves two of the three
       BMU segments failing, since each carries about 1,050 ps of logic.
     - medium
     - The multiplier is cut into two nibble products, the fold and energy
       add take a stage of their own, and the maximum and gamma keep one
       each.
     - ``make unit-table`` (BMU registers' placed slack)
   * - G9
     - Clock gate enables at the top lose 140 to 180 ps to the tree, because
       each gate's clock arrives early against its launch flop (window
       counter to the sequencer's active-table gates -20.9 ps).
     - medium
     - None in the RTL. The clock tree and repair of the grade's top take the
       gate timing into account, and the gating checks are part of its
       setup slack.
     - top sign-off ``slack``, flat timing
   * - G10
     - Hold at tile inputs in the reviewer's flat run at FF: step stream to
       ``u_tile5/step_sample[0]`` -5.3 ps, with the 1.176 ns constraints too.
       The project's flat timing gave +10.0 ps on the same layouts.
     - medium
     - Traced on the 2.0 layouts. The term that differs is the parasitics.
       In the open timer (OpenSTA, and OpenROAD itself) each
       ``read_spef -path`` replaces the annotation of the one before, so only
       the last tile keeps its wires. With u_tile7's SPEF alone the tile
       inputs give -2.8 ps and the worst path -7.4 ps, the order of the
       reviewer's figure. The project's flat timing annotates all nine SPEFs
       (1,877 of 217,105 drivers left, all without wires) and gives +112.4 ps
       on the named path, +24.2 ps at the tile inputs and +9.8 ps worst, so
       it stands and no hold miss exists. The 1.1 layouts, on which the
       reviewer's +10.0 ps was taken, were not rebuilt for this.
     - flat timing ``func`` at FF on the grade's layouts, and the runs of
       one changed term each in ``runs/release-2.1.rst``
   * - G11
     - The plan gave the tile 530 ps for inputs and 410 ps for outputs, but
       35 ps of setup uncertainty leave 495 ps and 375 ps.
     - low
     - The specification gives 495 ps and 375 ps.
     - tile sign-off ``constrained`` and ``slack``
   * - G12
     - Passes start only on period boundaries, so added latency may cost a
       whole period per a priori wait, and the sequencer's constants
       (``ISSUE_TO_TILE`` and others) must follow any added top stage.
     - low
     - The grade adds no top stage, so the sequencer is unchanged. The tile
       adds one cycle of latency.
     - ``test=workload``: 3,320 cycles at 1.176 ns (7.402 steps per
       cycle), and 3,328 at 1.000 ns (7.385) in the release run of 2.0

Release 2.1: metal-only change of the grade
-------------------------------------------

Release 2.1 rounds extrinsic ties away from zero and adds the ID register, as
a change of the routed 2.0 layouts made with spare gates alone. Its plan was
read by one reviewer who had no part in it, who found E1 to E5. The figures in
the last column come from the 2.1 layouts (``runs/release-2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The locked bench expects ERROR at 0x010 and half-up values, so 2.1
       expectations written with the ECO could follow the design rather than
       the model.
     - high
     - The 2.1 model, bench patch and case files were committed before any
       ECO script (commit 537a6e4). They move 0x010 from the unmapped
       addresses to a read-only check, and run a rounding pair at n = 4 and
       n = 2 inside the workload run.
     - ``make spin-bench-2.0``: every run fails on the 2.0 RTL, at 11,999
       outputs one above the model at negative ties and 14 errors at 0x010,
       and at nothing else. The bench check of both 2.1 sign-offs passes
   * - E2
     - A decrement after the clip puts five or six spare-gate levels into
       all 144 reversal-store inputs, which had +144.6 ps on the routed 2.0
       tile at SS.
     - high
     - Neither planned point was used. Synthesis folds the +4 of the
       rounding into the carry from column 2 into column 3 of the product,
       and at a negative tie taking X one lower only clears that carry. The
       OR2 that formed it is replaced by an OAI21 and an inverter from the
       nearest group, which also take z = !(s (T1 | T2 | T3)). The tie terms
       come from eight more spares beside the multiplier.
     - ``make spin-study``: the carry had +144.6 ps on 2.0, the new carry
       has +40.8 ps on 2.1, and the tile's worst path stays at +26.7 ps
   * - E3
     - X = -1, n = 4 gives 0 by the requirement's half-up rounding and -1 in
       2.1.
     - medium
     - The specification gives the rounding of each release in a table and
       says that 2.1 departs from the requirement for negative ties. The
       README says which releases keep the requirement's rounding.
     - ``make scaling-check`` on the 2.0 and 2.1 RTL against their models,
       ``make scaling-check-broken``
   * - E4
     - Rerouted tile nets can change the tile's abstract, against which the
       unchanged top routing was checked.
     - medium
     - The 2.0 abstract blocks M1 and M2 over the whole tile. A route held
       to M1 and M2 left 1,683 violations, since every vertical run has to
       cross the cells' own M1. The ECO route is held to M2 and M3, and the
       2.1 abstract is compared with 2.0's.
     - ``make spin-checks``: size and pins unchanged, M3 blocks 4.20 um2
       more with no top wire within 0.1 um in any of the eight tiles, M4
       frees 1.99 um2
   * - E5
     - ``[frozen]`` compares with a rebuilt 2.0, and no sums of the 2.0
       layouts were recorded.
     - medium
     - The sums of the 2.0 netlists, ``final.def`` and ``final.gds`` of
       both levels are in ``spin/start.sha256``, and both ECO stages stop on
       a start that differs.
     - ``make spin-start-broken``, the sums in ``runs/release-2.1.rst``

Release 2.2: power recovery of the grade
----------------------------------------

Release 2.2 is a new implementation of the 2.1 function at 1.000 ns, made
from synthesis to take less power on the same workload. One review round,
made apart from the writing of its plan, found P1 to P5. The figures in the
last column come from the 2.2 layouts and trials and from the release run
of every release in one clone of commit c640e77 (``runs/release-2.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 2.1 configurations leave the power corner, workload, mode and
       window free. At SS the tile's 9.28 mW reads about 7.5 mW with no
       design change, and a window over the first frame or the stall test
       does the same.
     - high
     - The 2.2 limits lock ``mode = "func"``, ``corner = "TT"``,
       ``workload = "test=workload"``, ``from_ns = 0``, the SRAM terms and
       at least 3,800 ns counted. The 2.2 configurations set none of these
       themselves, and the tile is measured on ``dut.u_tile0`` as in 2.1.
     - Both 2.2 sign-offs: ``workload_ns`` of 7,955.51 ns, the whole run,
       and the power split beside 2.1's in ``runs/release-2.2.rst``
   * - P2
     - ``u_gate_alpha`` of one boundary slot opens three times in the
       workload, so mending its branch lowers skew and saves almost no
       power. The top's own logic and clock grew less than the clock ratio,
       so the top has no premium to recover.
     - medium
     - The block goal is 8 x 8.60 + 56.2 = 125.0 mW. The branch is mended
       as a skew fix: the top's tree clusters sinks within 50 um, so a gated
       branch spread over the spine gets leaves of its own.
     - The power study's top table, and the flat skew of 2.2 at SS
       (30.3 ps in the release run, commit c640e77) beside 2.1's (69.6 ps)
   * - P3
     - The flat netlist keeps a unit's name only on registers and clock
       gates, so a sum by name puts all logic under the tile. The command
       counts no glitches, and the four-stage BMU merges the nibble add,
       fold, energy add and maximum into deeper cones. The plan said that
       the grade added an extrinsic stage, where it added the 24 flops of
       the group maxima.
     - medium
     - ``scripts/power_study.py`` counts each logic cell in the units of the
       registers that its output cone reaches. No delay simulation of a BMU
       was run, so the four-stage form is kept only if its saving exceeds
       10% of the BMUs' logic power. The plan's attribution is corrected in
       the specification.
     - ``make power-study`` on 2.1 and 2.2, and the trial table, with the
       saving of the four-stage form against the 10% bar
   * - P4
     - The interface specification defined ID as the release. With four
       BMU stages 2.2 gives each beat a cycle earlier than 2.1 and still
       reads 0x0000_0201, as the locked 2.1 bench expects.
     - medium
     - ID names the function version (register map and arithmetic), which
       2.1 and 2.2 share. The Releases table of the interface gives each
       release's latency.
     - The locked bench on 2.2 (12 runs, 3,327 cycles, stall latency 4),
       and the tile unit bench at 2W + 8 = 56 cycles against 57 in 2.1
   * - P5
     - The tree's buffers and bounds sat in the clock-tree script, which 2.0
       shares, so a change for 2.2 would move 2.0's ``final.def`` and stop
       the 2.1 ECO stages at their start check.
     - medium
     - The tree's buffers, root, skew, slew, leaf slew and clustering and
       the repair margins of the tree and route stages are settings whose
       defaults are the values the scripts held. 2.2 sets its own in
       ``recovery/flow``.
     - A rebuild of 1.0 to 2.1 from empty with these scripts repeated all
       17 sums of ``runs/release.sha256`` (``make release-sums``)

Release 3.0: a lower block
--------------------------

Release 3.0 puts the 2.2 implementation into a lower top with the three
boundary SRAMs in the south band. One review round, made
apart from the writing of its plan, found L1 to L3. The figures in the last
column come from the 3.0 floorplan trial and layout (``runs/release-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The die is whole 0.27 um rows between two 1.08 um core margins, so
       the tallest die within 96,000 um2 is 848 rows, 231.12 um. The plan's
       heights (55 + 2 + 132.3 + 3 + 39 um) came to 231.3 um, which rounds up
       to 849 rows and 96,025 um2.
     - medium
     - The band is its exact 54.8 um (46.8 um macros over the 8.0 um port
       strip), and the spine and top margin together take at most 42.0 um
       (39.0 and 3.0 um). The 3.0 settings fix the outline at
       414.990 x 231.120 um, and the floorplan stops if the heights give
       another.
     - The floorplan report of the trial and of the routed 3.0 top
       (848 rows, 95,912 um2), and the exact-outline goal of the 3.0 sign-off
   * - L2
     - The top's own ``clk`` chains hold 849 to 851 flops. A register stage at
       both ends of the band-to-spine path adds 1,280 to 2,560 flops and
       takes the chains past 1,000. A write register beside a macro has
       25 to 35 ps from clock to output at FF against the macro's 50 ps hold
       plus 8 ps uncertainty.
     - medium
     - No stage was added, because the placed timing of the trial showed no
       need: at placement in its first formulation the boundary reads keep
       232.6 ps of setup at SS and the writes 178.3 ps. The writes come
       from the spine's pending and hold registers as in 2.2.
     - ``make lower-boundary-paths`` at placement and on the routed top
       (worst read +137.8 ps, write +149.1 ps at SS, hold +37.9 ps at FF),
       and the ``clk`` chains of 852/852/852/852/852/852/850 flops in the
       floorplan check and the scan simulation
   * - L3
     - The floorplan script derived the band and spine heights from the
       macros and placed the three 64x256 in a block inside the spine, so a
       settings file could not move them, and an edit in place would move
       the ``final.def`` of every earlier top.
     - medium
     - ``BOUNDARY_SRAM_REGION`` (default ``spine``) selects the region, with
       ``SPINE_HEIGHT``, ``BOUNDARY_SRAM_ORIENT`` and
       ``BOUNDARY_SRAM_BACK_GAP`` for the band. The clock trunk ends at the
       die's middle when the spine holds no SRAM. The floorplan check holds
       the macros to the region that the settings give.
     - A rebuild of 1.0 to 2.2 from empty that repeats all 23 sums
       (``make release-sums``, the release run)
