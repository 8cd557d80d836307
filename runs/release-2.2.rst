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
