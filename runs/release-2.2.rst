Release 2.2, power recovery of the grade
========================================

Release 2.2 is a new implementation of the 2.1 function at 1.000 ns, made
from synthesis to take less power on the workload. Its function, register map
and ID are 2.1's, its BMU has four register stages again, and it is a drop-in
for 2.1 at chip level (``doc/specification.rst``, Release 2.2). The locked
goals are 8.60 mW a tile and 125.0 mW for the block at TT on the whole
workload run.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``recovery/rtl/siso_bmu.patch``, ``recovery/rtl/siso_pkg.patch``
     - the four-stage BMU (the 1.1 BMU with the grade's depth checks) and
       ``BMU_DEPTH = 4``, applied after the 1.1, grade and 2.1 patches
   * - ``recovery/flow/siso_tile.tcl``, ``recovery/flow/siso_top.tcl``
     - the 2.2 settings: tile outline, the tile's clock tree, the top's
       margins, sink clusters and port nets
   * - ``recovery/trials/*.tcl``
     - settings of the trials below
   * - ``recovery/recovery.mk``
     - make rules: sources, layouts, bench, power study, sign-off, checks,
       pictures, hand-off
   * - ``scripts/power_study.py``
     - the power of a level per unit and per clock gate
   * - ``designs/siso_*_2.2.json``, ``signoff/siso_*_2.2.toml``,
       ``tests/cases/faults/recovery_bmu_depth.patch``
     - designs and sign-off configurations with the locked
       ``*_2.2.limits.toml``, and the tile's fault
   * - ``runs/release.sha256``
     - the sums of the 1.0, 1.1, 2.0 and 2.1 release runs (``make
       release-sums``)

The flow's clock-tree and repair parameters became settings whose defaults are
the values the scripts held (commit 81c0e10, design review P5). A rebuild of
1.0 to 2.1 from empty with those scripts, in a copy of the working tree,
repeated all 17 sums of ``runs/release.sha256``.

Power study on the routed 2.1 layouts
-------------------------------------

``make power-study`` reads the sign-off power run of each level
(``power/instances.tsv`` and the activity of the workload run) and the routed
netlist. Each logic cell is counted in the units of the registers its output
cone reaches, split by the endpoint pins reached in each. In the 2.1 tile,
2,227 logic cells (0.53 mW) are split, nearly all between two units.

The command's split of the 2.1 tile is 1.92 mW clock, 3.93 mW sequential and
3.43 mW combinational, or 5.50 mW internal, 3.77 mW switching and 0.01 mW
leakage. Per unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register power
     - Logic power
     - Total
   * - forward and backward BMU
     - 2,007
     - 2.49
     - 1.99
     - 4.55
   * - forward and backward ACS
     - 160
     - 0.31
     - 0.26
     - 0.59
   * - window and step buffers
     - 2,016
     - 0.48
     - 0.27
     - 0.79
   * - extrinsic unit
     - 278
     - 0.45
     - 0.58
     - 1.05
   * - reversal store
     - 151
     - 0.05
     - 0.06
     - 0.13
   * - control
     - 611
     - 0.14
     - 0.26
     - 0.42
   * - clock tree (493 buffers)
     - 0
     - 0
     - 1.73
     - 1.73

Clock gates add 0.19 mW. Every tile register is behind a clock gate. The
gates of the BMUs, ACS and extrinsic unit are open 77% of the workload, which
is the share of cycles with a step in flight, and those of the window buffer
3.3%. No gate showed registers that load on cycles whose data no one reads, so
no gating was changed. The tree had 98 BUFx12f and 18 BUFx16f cells, which
took 0.68 of its 1.73 mW.

The top's instance table gives 36.70 mW: 31.13 mW for the eleven SRAMs from
their Liberty views, 2.20 mW of clock tree (876 buffers) and 3.37 mW of logic
and registers. The command adds the SRAM terms (19.5 mW) and eight times the
tile. ``u_gate_alpha`` opens three times in the workload, so its branch is a
skew matter. The levers chosen were the tile's BMU depth, the tile's clock
tree, and the sizing that the route stage already does for slack and area.

Trials
------

Every trial is a routed tile, judged by the sign-off power check
(``--only power,slack,clocks``) on the workload. The committed trials ran
from the sources and settings of commit 06492c2 (``make recovery-tile`` with
``RECOVERY_TRIAL``), and the
2.2 tile is the layout that was signed off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Power (clock, sequential, combinational), mW
     - Setup SS, hold FF
     - Cell area, utilization
     - Skew
     - SLVT
   * - 2.1 (routed 2.0 cells)
     - 9.280 (1.917, 3.930, 3.432)
     - +34.2, +9.8 ps
     - 3,687.9 um2, 58.2%
     - 11.4 ps
     - 0.3%
   * - five stages, 2.2 tree, 2.0 outline (``five_stage.tcl``)
     - 9.035 (1.709, 3.916, 3.410)
     - +23.6, +10.2 ps
     - 3,688.9 um2, 58.2%
     - 17.0 ps
     - 0.3%
   * - four stages, grade's tree (``stock_tree.tcl``)
     - 8.421 (1.460, 3.212, 3.750)
     - +16.2, +9.8 ps
     - 3,570.1 um2, 58.9%
     - 9.4 ps
     - 3.6%
   * - four stages, 2.2 tree: release 2.2
     - 8.318 (1.330, 3.254, 3.734)
     - +20.3, +7.3 ps
     - 3,560.1 um2, 58.7%
     - 13.4 ps
     - 4.2%

Three earlier trials ran from an uncommitted state of the same sources, with a
first tree setting (leaves aimed at the libraries' 37.5 ps with clusters of 30
within 60 um) and a power-recovery pass after route repair. They gave 8.933 mW
(five stages), 8.404 mW (four stages) and 8.421 mW (four stages, grade's
tree). The recovery pass changed no cell, because the route stage's setup
repair already sizes every cell for slack and area (963 resized, 376 of them
down and 403 to another threshold, in the 2.2 tile), so it was dropped.

The four-stage BMU saves 0.72 mW against the five-stage form with the same
tree. It removes 544 registers and their clock load, and adds 0.30 mW of logic
in the merged cones (BMU logic 1.99 mW in 2.1, 2.29 mW in 2.2). The command
counts no glitches, and no delay simulation of a BMU was run, so the form was
judged by the design review's rule: it is kept only if its saving exceeds 10%
of the BMUs' logic power, 0.23 mW. It does, by three times. The 2.2 tree,
whose leaves aim at 60 ps at SS with up to 64 pins over up to 100 um and no
12x or 16x buffer below the root, saves 0.10 mW against the grade's tree on
the same four-stage tile. Setup keeps +20.3 ps at SS, over the +10 ps at which
sizing must stop.

Per unit, the 2.2 tile moves from 2.1 as follows: the BMUs from 4.55 to
4.17 mW (registers 2.49 to 1.82, logic 1.99 to 2.29), the clock tree from
1.73 to 1.14 mW (471 buffers), and every other unit within 0.02 mW.

RTL freeze and implementation
-----------------------------

The RTL was frozen at commit 06492c2, with the tile outline of 92.286 x
66.150 um (6,104.7 um2), a ``die_area_um2`` goal in
``signoff/siso_tile_2.2.toml``. The routed tile fills 58.7% of it. The top
keeps 1.0's outline, pins and SRAM places, and its spine's south margin and
top margin take back the 2.970 um that each tile row gave up.

The first 2.2 top failed the sign-off's port-buffer check at
``ahb_hwdata[0]``: placement repair had split the net between the port and its
buffer and joined the port to an AND3. The top's placement now holds those
nets (``KEEP_PORT_NETS``, set by 2.2 alone), and every 2.2 port meets exactly
one cell.

Checks on the working layouts
-----------------------------

On the working 2.2 layouts, which the release clones repeated byte for byte,
``make project-checks-2.2`` and ``make recovery-checks`` passed: flat timing
through the hierarchy (setup +11.4 ps at SS, hold +7.2 ps at FF, skew 30.3 ps
at SS and 22.3 ps at FF, against 69.6 and 45.7 ps in 2.1), scan shift through
all 48 chains (tile chains of 935 and 936 flops), the four-state reset
simulation on the RTL and the routed netlists (183 checks each), every
floorplan, scan and SLVT target (tile 58.7% routed, SLVT 4.2% in the tile and
3.5% over the block), the drop-in check against 1.0's frame, and the spare
count (175 tile gates in 25 groups and 140 top gates in 20, all free). The
locked bench on the 2.2 RTL (``make recovery-bench``) passed its twelve runs,
with 3,327 cycles for the workload (7.387 steps per cycle) and a stall
latency of 4, and the tile unit bench passed at W = 17 and 24 with a latency
of 2W + 8.

Mutants on the 2.2 RTL leave tile #107 (``run_q`` stuck at 1 in the
``bnd_in`` enable) and top #1 (bit 1 of ``backward_length - 1`` stuck at 1,
equivalent at W = 24) and #97 (``product_valid`` leaving reset at 1, the
stray step overwritten before a pass starts). All three were known from
earlier releases, and none lies on a line that 2.2 changes, so no test was
added. Coverage is 100% of lines and branches at both levels.

Make and stamps
---------------

The top's stages now take the tile's views as prerequisites (commit
88f935b). In a copy of the tree with an empty build folder, ``make -j 2
finish-top THREADS=4`` built the whole 1.0 tile before the top's floorplan
and gave the 1.0 sums. Two faults of the stamps were found on the way and
mended (commit cfb6527):

- The 2.1 top's ECO ran again on every make call. The top's own route rule
  added ``route.stamp`` to the ECO's ``route.odb``, and make remade
  ``route.odb`` for that prerequisite although the ECO call marked it old
  with ``-o``. The rule now stands only outside a metal-only release. After
  a rebuild of 1.0 to 2.1 from empty, a second ``make spin-top`` and ``make
  handoff-2.1`` ran nothing.
- The tile's hash reached the top's floorplan stamp by a target-specific
  variable, which make passes to every prerequisite it builds for that
  target. Once the views were prerequisites, the tile's own stamps took the
  hash too and flipped between calls. A level variable now carries it.

Stamps keep the listing of their inputs beside them, and the one before, so
that a stage that runs again shows which input changed.

Release run
-----------

The release run is ``make -k -j 2 signoff RELEASE=1 THREADS=8
SIGNOFF_JOBS=7`` in one clean clone of commit c640e77, whose sources are
those of 846bdd4 (the commit in between changes only the README, this
record, ``runs/README.rst`` and ``doc/release.rst``), with an empty build
folder. It started at 11:12 and ended at 14:40 with exit status 0 (208
minutes). Under ``-j 2`` the 1 GHz chain (2.0, 2.1, 2.2) ran beside the
850 MHz one (1.0, 1.1), and every top waited for its tile's views. Then
``make handoff-2.2`` wrote the 2.2 hand-off: 21 files, each with its size
and SHA-256 in the manifest.

The verdict lines of the sign-off command, in the order they came:

.. code-block:: text

   SIGNOFF PASS siso_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS siso_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS siso_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siso_tile_2.1: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS siso_tile_1.1: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_top_2.1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS siso_top_1.1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS siso_tile_2.2: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS siso_top_2.2: 31 passed; not applicable: frozen, antenna, rebuilt

Sign-off of 1.1 to 2.2 ran with ``--release``. The project's checks of each
release passed in the same run:

.. code-block:: text

   PASS  flat-timing, scan-sim, reset-sim, target-checks   (1.0, 1.1, 2.0, 2.1, 2.2)
   PASS  grade-checks, grade-frame, abstract-check-1.1, spin-checks, recovery-checks
   PASS  release-sums   (all 17 lines of runs/release.sha256: OK)

Flat timing gave, at SS and FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS
     - Hold at FF
     - Skew at SS, FF
   * - 1.0 and 1.1
     - +20.9 ps
     - +10.0 ps
     - 39.1, 28.2 ps
   * - 2.0 and 2.1
     - +26.7 ps
     - +9.8 ps
     - 69.6, 45.7 ps
   * - 2.2
     - +11.4 ps
     - +7.2 ps
     - 30.3, 22.3 ps

The 2.2 figures of the command in this run: tile 8.318 mW (clock 1.330,
sequential 3.254, combinational 3.734 mW), setup +20.3 ps at SS, hold
+7.3 ps at FF, 58.7% routed, IR drop 0.43%; block 122.974 mW, top setup
+63.9 ps, hold +8.9 ps, IR drop 0.71%. They equal the working runs', and the
six 2.2 layouts equal the working ones:

.. list-table::
   :header-rows: 1

   * - File of ``build/2.2``
     - SHA-256, first 16 digits
   * - ``siso_tile/synth/netlist.v``
     - eabb3247b987ccbb
   * - ``siso_tile/final.def``
     - ab467ddca1e88dd0
   * - ``siso_tile/final.gds``
     - b8541e3980fce5de
   * - ``siso_top/synth/netlist.v``
     - c047ce132ce74f9d
   * - ``siso_top/final.def``
     - 938add3111c985bd
   * - ``siso_top/final.gds``
     - 7936684e7c19698c

Memory in use, sampled every 30 s, peaked at 24.8 GB (12:54), with two
sign-off runs at once.

Earlier runs of 2.2
~~~~~~~~~~~~~~~~~~~

Before this run, two clean clones had run side by side, each with an empty
build folder and ``THREADS=8``. Clone A, commit d9c1b89 fast-forwarded to
ed18c6c before any 2.2 step, ran ``make -k -j 2 signoff RELEASE=1
SIGNOFF_JOBS=7`` from 07:08; by 10:20 it had given SIGNOFF PASS at
``siso_tile`` (28), ``siso_top`` (30), ``siso_tile_1.1`` (30),
``siso_tile_1ghz`` (28), ``siso_top_1ghz`` (30), ``siso_tile_2.1`` (30) and
``siso_top_2.1`` (32), with those releases' checks and all 17 sums, and it
was stopped before ``siso_top_1.1`` and 2.2 had finished. Clone B, commit
f7df890, ran the 2.2 steps of ``make signoff`` by hand (``make
recovery-top``, ``signoff run signoff/siso_tile_2.2.toml --release``, a
fast-forward to 846bdd4, ``signoff run signoff/siso_top_2.2.toml
--release``, ``make project-checks-2.2``, ``make recovery-checks``, ``make
handoff-2.2``): SIGNOFF PASS at ``siso_tile_2.2`` (29) and ``siso_top_2.2``
(31) on the same six layouts, with every 2.2 check passing. Memory then
peaked at 37.6 GB with three sign-off runs and a CI run at once. CI
(``.ci/run``, empty HOME) passed on clean clones of 846bdd4 (24 passed, 0
failed, 32 minutes) and of c640e77, the commit of the release run (in 23
minutes).

Left open
---------

- No delay simulation of a BMU was run; the four-stage form was kept by the
  10% rule.
- The top's own power is 0.23 mW above 2.1's, from its larger clock tree.
- The tile's hold slack at FF is +7.3 ps (2.1: +9.8 ps), and flat setup is
  +11.4 ps, close to the +10 ps at which sizing must stop.
- As before: typical-only SRAM views, sampled DRC windows, no metal fill and
  no dynamic IR.
