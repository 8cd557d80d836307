Release 2.1, a metal-only change of the grade
=============================================

Release 2.1 is release 2.0 with two changes of function, made on the routed
2.0 tile and top with the spare gates alone. Extrinsic ties are rounded away
from zero, Y = floor((X n + 4 - s) / 8) with s = 1 for X < 0, and a read-only
ID register at 0x010 reads 0x0000_0201. No cell is added, removed, moved or
resized, fill included, and the clocks, pins, outline, SRAM places, budgets
and latency are 2.0's (``doc/specification.rst``, Release 2.1).

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``spin/rtl/*.patch``
     - the 2.1 RTL: a negative X at a tie taken one lower before the
       multiply, and the ID register
   * - ``spin/model/siso_model.patch``, ``spin/tb/siso_tb.patch``,
       ``tests/cases/2.1/``, ``spin/bench.mk``
     - the 2.1 model, bench patch and case files, committed before any ECO
       script (commit 537a6e4)
   * - ``tests/scaling/``
     - the exhaustive check of the scaling
   * - ``spin/start.sha256``
     - the sums of the 2.0 start
   * - ``spin/siso_tile/study.tcl``
     - the timing study on a routed tile
   * - ``spin/siso_tile/eco.tcl``, ``spin/siso_top/eco.tcl``
     - the ECO stages
   * - ``spin/spin.mk``
     - make rules: sources, ECO stages, sign-off, checks, hand-off
   * - ``designs/siso_*_2.1.json``, ``signoff/siso_*_2.1.toml``,
       ``tests/cases/faults/spin_*.patch``
     - designs, sign-off configurations with the locked
       ``*_2.1.limits.toml``, and their faults

Start
-----

The 2.0 release run's build was not at hand, so the start is a clean rebuild
of the 2.0 sources: commit e4e867a in an empty build folder, with
``THREADS=8`` (``make grade-top``). Its sums are in ``spin/start.sha256``,
and both ECO stages check them before they read the start.

.. list-table::
   :header-rows: 1

   * - File of ``build/2.0``
     - SHA-256
   * - ``siso_tile/synth/netlist.v``
     - fafbb38c4729c986634997f4d5dadc7404f60f739de5162fa7daa300053b7b29
   * - ``siso_tile/final.def``
     - 30dc69b24ff30e67499d88126b2e2e07fbf3ae2725acca9d65fd5cf451cdbccf
   * - ``siso_tile/final.gds``
     - c05a85adb5d9a9c9bb05e1b15b6ff0780c6b79ae00c2faf7cd329249f67c34a7
   * - ``siso_top/synth/netlist.v``
     - 9227050ab9a5689d150597229fabf3744bfb4447beb708bfb804683d73f63023
   * - ``siso_top/final.def``
     - 36723559ecce513c704904dced672a18ef01d380ea68e7ae6ed09f760f2a1bfb
   * - ``siso_top/final.gds``
     - eb8855ad0a3431c06de74b033a2689352c9993be8eb954fe5fd7b77a722df05d

Several later rebuilds of both 2.0 levels in the working folder, some with
``THREADS=4`` by mistake, gave the same six sums, so the 2.0 layouts do not
depend on the thread count. ``make spin-start-broken`` changes one digit of
the tile's netlist sum, and the start check stops on it.

Bench before the change
-----------------------

The 2.1 model, bench patch and cases landed in commit 537a6e4, before any ECO
script. The bench adds a rounding pair at n = 4 and n = 2 inside the workload
run, so the sign-off bench keeps twelve runs, and it checks 0x010 as the ID
register after reset and after a fabric reset. ``make spin-bench-2.0`` runs
it on the 2.0 RTL, where every run must fail, and fail only at outputs one
above the model at negative ties and at the ID register:

.. list-table::
   :header-rows: 1

   * - Run
     - Failing beats
     - Negative ties, all one above the model
     - ID errors
     - Other errors
   * - workload
     - 2,209
     - 3,021
     - 0
     - 0
   * - backpressure (seeds 1 and 2), stall, apr_slot
     - 576 each
     - 645 each
     - 0
     - 0
   * - core_reset
     - 966
     - 1,095
     - 0
     - 0
   * - fabric_reset
     - 1,151
     - 1,290
     - 0
     - 0
   * - ahb
     - 0
     - 0
     - 14
     - 0
   * - single
     - 681
     - 760
     - 0
     - 0
   * - seam
     - 2,721
     - 1,562
     - 0
     - 0
   * - saturation
     - 884
     - 999
     - 0
     - 0
   * - commit
     - 623
     - 692
     - 0
     - 0

In all, 11,999 outputs differ, every one at a negative tie, and the rounding
pair reached 779 ties at n = 4 and 1,597 at n = 2. The 14 AHB errors are all
at 0x010, for example::

    error: 129.467 ns ahb: ID after reset: 0x010 read 0x00000000, expected 0x00000201
    error: 144.467 ns ID write after reset at 0x010: response 1

Accesses to 0x011 to 0x013 and non-word accesses get ERROR on 2.0 as on 2.1,
so they do not fail there. The same bench passes all twelve runs on the 2.1
RTL at 1.000 ns (``make spin-bench``). ``make scaling-check`` forces every X
from -1,651 to 1,651 at every n into the extrinsic unit of 2.0 and of 2.1:
26,424 outputs each, none differing from its release's model. Its broken run
puts the 2.1 table against the 2.0 RTL and finds exactly the 123 negative
ties.

Timing study
------------

``make spin-study`` times the output stage of the extrinsic unit on the
routed 2.0 tile at SS and FF. The registers ``extrinsic[2:0]`` and
``extrinsic_scale`` lie at x 59.7 to 66.0 um, y 7.7 to 12.0 um, and the
reversal store's 144 registers south-east of them. The nearest spare groups
are g03 (4.7 um), g08 (12.6 um) and g02 (19.4 um).

.. list-table::
   :header-rows: 1

   * - Point
     - Path on the routed 2.0 tile
     - Slack at SS
     - Cost of the change
   * - after the clip (planned)
     - every input of the reversal store
     - +144.6 ps
     - five or six spare levels into all 144 store inputs
   * - before the multiply (planned)
     - loads of ``extrinsic[2:0]``: X2 n0, X1 n1, X0 n2 (the tightest)
     - +144.6, +148.9, +151.6 ps
     - four spare levels on every low partial product, with hops between
       groups
   * - rounding carry (chosen)
     - OR2 of c1 and s2 into column 3
     - +144.6 ps
     - an OAI21 and an inverter in place of the OR2, with the tie terms
       beside the multiplier

Synthesis folds the +4 of the rounding into the carry R = c1 | s2 from
column 2 into column 3 of the product. At a negative tie the low product bits
are 100, so exactly one of c1 and s2 is set and R is the rounding alone, and
floor((X n + 4 - d) / 8) with d = s and (X n mod 8 = 4) equals
floor((X' n + 4) / 8) with X' = X - d. The change only has to clear R at a
negative tie, R' = R & z with z = !(s (T1 | T2 | T3)), where T1 = A B c n0
(odd n, X[2:0] = 100), T2 = A N0 b n1 (n = 2 or 6, X[1:0] = 10) and
T3 = N0 N1 a n2 (n = 4, X[0] = 1), in the registers' complements. The
products c n0, b n1 and a n2 are the multiplier's own. z arrives at the new
OAI21 with the carry's other inputs, so the added depth on the carry is the
inverter after the OAI21, against the OR2's two stages.

Tile ECO
--------

``spin/siso_tile/eco.tcl`` checks the structure around the carry (the OR2,
the full adder of column 2 and its three partial products, the OR3 and
inverter of c1), wires in ten spares, routes the changed nets again on M2 and
M3 and keeps every other wire. The tile's 2.0 abstract blocks M1 and M2 over
the whole tile and M3 over 88% of it. A route held to M1 and M2 left 1,683
violations, since every vertical run crosses the cells' own M1, and one held
to the area that 2.0's abstract blocks on M3 and M4 left 3,579.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Function
   * - carry_oai, carry_inv
     - g03 OAI21, INV
     - R' = (c1 | s2) & z into the full adder of column 3
   * - nand_ab, nor_t1
     - g03 NAND2, NOR2
     - T1 = A B c n0
   * - nand_n0n1, or_t3
     - g03 NAND2, AO21 as OR
     - !T3
   * - nand_an0, nor_t2
     - g08 NAND2, NOR2
     - T2 = A N0 b n1
   * - nor_t12, tie_ao
     - g08 OAI21 as NOR, AO21
     - z = !(T1 | T2) !T3 | !s

``eco_summary.rpt`` of the stage::

    cells_added        0
    cells_removed      0
    cells_resized      0
    cells_moved        0
    spares_used        10
    nets_rerouted      27
    setup_start_ps     26.7
    setup_eco_ps       26.7
    setup_carry_ps     40.8
    hold_start_ps      10.1
    hold_eco_ps        10.1
    hold_rewired_ps    20.9
    router_violations  0
    antenna_violations 0

``make spin-study STUDY_FROM=build/2.1`` gives the same paths on the 2.1
tile: the new carry at +40.8 ps, the loads of ``extrinsic[0]`` at +40.8 ps
through ``nand_ab``, ``extrinsic[13]`` at +90.8 ps (+367.5 ps on 2.0), and
the tile's worst path elsewhere at +26.7 ps. ``make spin-picture`` draws the
changed nets (``doc/images/siso_tile_2.1_eco.png``).

The abstract of the 2.1 tile keeps 2.0's size and all 506 pins. M3 blocks
4.1954 um2 more and M4 1.9881 um2 less, and no wire of the top lies within
0.1 um of the added area in any of the eight tiles (``make spin-checks``)::

    abstract: obstruction on M3: 6 shapes, now 6, 4.1954 um2 added, 0.0013 um2 freed, 0 parent wires within 0.1 um of the added area
    abstract: obstruction on M4: 6 shapes, now 6, 0.0000 um2 added, 1.9881 um2 freed
    PASS  abstract: size and pins unchanged, and no parent wire near added blockage

Top ECO
-------

``spin/siso_top/eco.tcl`` wires seven spares of the groups at the register
file. Word 4 is taken out of the OA21 that refuses words 4 to 15, with the
existing term a4 (a2 | a3), through an OAI21 and an inverter. The ID read is
!no_read & dq[9:4] = 0 & !dq[3] & dq[2:0] = 100, from nets of the register
file's own decode, which a simulation of the 2.0 address cone identified,
and it sets ``hrdata[0]`` (an OAI21 in place of the bit's NOR2) and
``hrdata[9]`` (a NAND2 in place of its inverter). The top's routing is kept
elsewhere, and the top is streamed again with the 2.1 tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spares used
     - 7 (g05 OAI21, INV, NOR2; g08 NOR2, NAND2, OAI21, NAND2)
   * - nets routed again
     - 23
   * - setup at SS
     - +82.6 ps (2.0: +82.6 ps at the route stage)
   * - worst AHB path through the new gates at SS
     - +563.0 ps (hclk at 2.5 ns)
   * - hold at FF
     - +10.2 ps, +19.3 ps through the rewired nets

The spare-cell script counts, on the routed 2.1 layouts, 10 used and 165
free gates in the tile (g03 six, g08 four) and 7 used and 133 free at the
top (g05 three, g08 four).

Flat timing and the 2.0 questions
---------------------------------

G10. The term that differs between the reviewer's flat hold at FF (-5.3 ps
into ``u_tile5/step_sample[0]``) and the project's +10.0 ps is the
parasitics. We timed the 2.0 layouts with one term changed at a time (CRPR,
derates, ideal clocks, hold uncertainty, the 1.176 ns constraints, the shift
mode, SRAM views, corners in one session, SPEF order and subsets, the tile's
own boundary budget, and the tile's Liberty view). None gives -5.3 ps on the
named path. In the open timer (OpenSTA 3.1.0 and OpenROAD 26Q2) each
``read_spef`` replaces the annotation of the one before, so the flat script's
sequence leaves only u_tile7 with wires: 193,957 of 217,105 drivers
unannotated, against 1,877 (all without wires) in the project's run. With
that annotation every timer gives -2.8 ps at the tile inputs and -7.4 ps
overall, the order of the reviewer's figure.

.. list-table::
   :header-rows: 1

   * - Run at FF, 2.0 layouts
     - Named path
     - Tile inputs
     - Worst hold
   * - the project's flat timing (all nine SPEFs)
     - +112.4 ps
     - +24.2 ps
     - +9.8 ps
   * - CRPR off
     - +101.8 ps
     - +13.8 ps
     - -25.2 ps
   * - only u_tile7's SPEF (the open timer's result)
     - +65.4 ps
     - -2.8 ps
     - -7.4 ps
   * - tile's 30 ps input budget charged at the port
     - +10.1 ps
     - +24.2 ps
     - +9.8 ps

The project's flat timing stands, and there is no hold violation: the worst
hold from the step stream into any tile is +32.1 ps. Note that
``step_sample[0]`` is the register behind the tile port ``stp_sample[0]``.
The 1.1 layouts, on which the reviewer's +10.0 ps was quoted, were not
rebuilt for this.

Skew. Core skew at SS rose from 39.1 ps (1.0) to 69.6 ps (2.0). The tiles
are not the cause: their clock pins arrive at 244.4 to 262.2 ps, each tile's
tree adds 150.4 to 166.3 ps with a 13.0 ps spread, and all tile registers lie
within 394.8 to 427.0 ps. The top's own registers span 396.4 to 464.4 ps. The
latest sink is ``u_boundary.g_final[1].g_slot[0].alpha_q[1]``, behind the
clock gate ``u_gate_alpha`` of that slot, whose subtree takes 137.1 ps, 76.9
ps of it in one BUFx4f that drives the slot's 80 registers spread over 122 x
127 um. The buffer sizes of ``cts.def`` and ``final.def`` are the same, so
repair did not touch the branch. Without that subtree the skew would be
50.1 ps. The grade's first top layout gave 34.2 ps with the same tile, and the
top alone was laid out again for the scan ports' budgets, which gave 69.6 ps.
The taller tile plays no part.

Sign-off runs before the release run
------------------------------------

Both 2.1 configurations were run whole in the working folder with
``--record``, side by side (memory peaked at 21 GB):

- ``siso_tile_2.1``: SIGNOFF PASS, 29 passed. ``frozen`` kept ports, pins,
  pin order, outline, base layers and clock tree with 0 changes and 27 nets
  rerouted. ``equiv`` and ``rtl`` proved the layout against the resynthesized
  2.1 RTL and the 2.1 RTL. The fault ``half_up_restored`` was caught by
  ``rtl`` (128 of 5,223 registers' next states differ). Mutants 30 of 30 and
  19 of 20 (survivor #107, as in 2.0), coverage 100%. Setup +34.2 ps, hold
  +9.8 ps, power 9.28 mW at TT on the workload, IR 0.49%, 7.385 steps per
  cycle (3,328 cycles).
- ``siso_top_2.1``: 28 passed, with ``power``, ``ir`` and ``levels`` failed
  because they ran before the tile's report existed ("there is no file
  build/signoff/siso_tile_2.1/report.json"). A run of those three alone
  afterwards passed them: 130.44 mW at TT on the workload (2.0: 130.43 mW),
  IR 0.82% on VDD and 1.24% on VSS. ``frozen`` kept every named item with 0
  changes and 24 nets rerouted, ``equiv`` and ``rtl`` passed, and the fault
  ``wrong_id_bit`` was caught by the bench (``test=ahb``: "ID after reset:
  0x010 read 0x00000203, expected 0x00000201"). Mutants 29 of 30 and 18 of
  20, with the survivors of 2.0 (#1, #98, #102), none on a line that 2.1
  changes. Setup +73.4 ps, hold +9.2 ps.

Both runs' figures are in ``runs/signoff.csv`` (commits 9be6981 and
e0864ea).

Release run
-----------

Two clean clones of commit e0864ea ran side by side, each with an empty
build folder and ``THREADS=8``, ``SIGNOFF_JOBS=7``:

- Clone A, from 01:07: ``make -k -j 2 signoff RELEASE=1``. Under ``-j 2``
  the top's check for the tile's views (``tile-views``) ran before the 1.0
  tile existed and failed ("build/siso_tile/siso_tile.lef is missing"), so
  this clone did not sign off the 1.0 top or release 1.1. It built every
  level of 1.0 and 2.0 and the 1.1 tile, and signed off 2.0 and 2.1.
  ``make -j`` is therefore not taken by ``make signoff`` (commit 683e3f5
  says so in ``signoff.mk`` and the README).
- Clone B, from 01:22: ``make -k signoff-1.1 RELEASE=1``, which rebuilt and
  signed off 1.0, made the 1.1 ECO and signed off 1.1.

Clone A was fast-forwarded from commit 9be6981 to e0864ea at 01:21, before
any 2.1 step ran. The two commits between them change documents and the
power row of ``siso_top_2.1`` in ``runs/signoff.csv``, which no build stage
reads. Memory in use peaked at 27 GB with two sign-offs side by side. CI
(``.ci/run``, empty HOME) passed on a clean clone of commit 02f6e38, which
holds every 2.1 source: 22 passed, 0 failed, in 18 minutes beside two
sign-off runs.

Verdicts and project checks:

.. list-table::
   :header-rows: 1

   * - Clone
     - Step
     - Result
   * - A and B
     - ``siso_tile``
     - SIGNOFF PASS, 28 passed (in each clone)
   * - B
     - ``siso_top``
     - SIGNOFF PASS, 30 passed
   * - B
     - 1.0 project checks
     - flat timing, scan shift, reset simulation and target checks passed
   * - B
     - ``siso_tile_1.1`` under ``--release``
     - SIGNOFF PASS, 30 passed
   * - B
     - ``siso_top_1.1`` under ``--release``
     - SIGNOFF PASS, 31 passed
   * - B
     - 1.1 project checks and abstract check
     - flat timing, scan shift, reset simulation, target checks and ``abstract-check-1.1`` passed; the clone ended with exit code 0 at 03:54
   * - A
     - ``siso_tile_1ghz`` under ``--release``
     - SIGNOFF PASS, 28 passed
   * - A
     - ``siso_top_1ghz`` under ``--release``
     - SIGNOFF PASS, 30 passed
   * - A
     - 2.0 project checks, ``grade-checks``
     - passed
   * - A
     - ``siso_tile_2.1`` under ``--release``
     - SIGNOFF PASS, 30 passed (record within 2% of the working run)
   * - A
     - ``siso_top_2.1`` under ``--release``
     - SIGNOFF PASS, 32 passed
   * - A
     - 2.1 project checks, ``spin-checks``
     - flat timing (setup +26.7 ps at SS, hold +9.8 ps at FF, skew 69.6 ps
       at SS), scan shift, reset simulation on the ECO'd netlists, target
       checks, drop-in, spare-cell and abstract checks passed
   * - A
     - ``make handoff-2.1`` (after the run)
     - stopped at first: the 2.1 top had no south pin table, which the 2.0 pin
       stage writes. Commit d91254c takes 2.0's, as 1.1 takes 1.0's, and
       ``make handoff-2.1`` in clone A, fast-forwarded to it, wrote 21 views
       and the manifest (the top's ``final.def`` sum unchanged)

Clone A ended at 03:38 with exit code 2, its only failure being the early
``tile-views`` check, which left the 1.0 top's sign-off and release 1.1 to
clone B. After the 2.1 top's sign-off, its checks ran the top's ECO stage
once more, and the top it made has the same sums. Why that stage's stamp
changed between the two calls was not traced, and it is listed under Left
open.

Lines from the reports::

    SIGNOFF PASS siso_tile_2.1: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS siso_top_2.1: 32 passed; not applicable: antenna, rebuilt
    func  slow setup    26.7 ps  tns      0.0 ps  hold    26.4 ps  skew   69.6 ps
    func  fast setup   234.8 ps  tns      0.0 ps  hold     9.8 ps  skew   45.7 ps

Sums
~~~~

Every sum of the earlier releases came out again, in both clones where a
clone built the file:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
     - Clone A
     - Clone B
   * - ``build/siso_tile/synth/netlist.v``
     - d014f2dda78284b3
     - same
     - same
   * - ``build/siso_tile/final.def``
     - 218880c6bc9b2a4c
     - same
     - same
   * - ``build/siso_top/synth/netlist.v``
     - 247c789ab5786d31
     - same
     - same
   * - ``build/siso_top/final.def``
     - 0999d9cde72e1bc0
     - same
     - same
   * - ``build/1.1/siso_tile/final.def``
     - c03652a76d916b51
     - same
     - same
   * - the six 2.0 files of ``spin/start.sha256``
     - as listed under Start
     - same
     - not built

The 2.1 layouts of clone A equal those of the working runs above:

.. list-table::
   :header-rows: 1

   * - File of ``build/2.1``
     - SHA-256
   * - ``siso_tile/synth/netlist.v``
     - 181018466592e0120981bcdfb7cea00727ac61390dbb28f8347f502e341841f2
   * - ``siso_tile/final.def``
     - 0d34de79729b7b3e49d3101600ab21809dd3c1e621053542a6dcb5059960846a
   * - ``siso_tile/final.gds``
     - 234f10d8219939d4eb45d8caca4e281a1f652430dd4977ad12c6719b8a59e089
   * - ``siso_top/synth/netlist.v``
     - c047ce132ce74f9d706d2ea30a8fc32ec1dbaa8b1ad0c703394b3ee8b5dc48e9
   * - ``siso_top/final.def``
     - 61a03763cb631df0423c92f0216aa91bd6b9e71dce295c689c963fa6edf7aa11
   * - ``siso_top/final.gds``
     - ff4f38fe485059a65ecd5a97d09acae593a551796181041f1831b6c70d128a5a

Left open
---------

- The tile's abstract blocks 4.20 um2 more of M3 than 2.0's, where no top
  wire lies within 0.1 um. The plan's fix, ECO wires on layers that 2.0's
  abstract blocks over the whole tile (M1 and M2), could not be routed.
- The 2.0 start is a clean rebuild of the 2.0 sources, not the 2.0 release
  run's own build, which was gone.
- ``make -j`` does not serve ``make signoff``, and the release run used two
  clones instead.
- A later make call on the 2.1 top can run its ECO stage again for a reason
  not traced. The result was the same in every case seen.
- The scaling check runs in the project's simulator under make. It was run
  by hand in Verilator once, with the same result, and has no target there.
- Mutant survivors as in 2.0: tile #107, top #1, #98 and #102, none on a
  line that 2.1 changes. The tile unit bench runs 2.1 at the scales of its
  scenarios (6, 7 and 0), not at 4 or 2, which the sign-off bench covers.
- The 1.1 layouts were not rebuilt for the G10 question, so the reviewer's
  own figure was not reproduced.
- Unchanged from 2.0: typical-only SRAM views, sampled DRC windows, no metal
  fill, no dynamic IR, tile chains of up to 1,045 flops.
