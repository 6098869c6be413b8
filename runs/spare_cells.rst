Spare cells
===========

Release 1.4 adds spare clusters to the routed bank of release 1.1
(``wcb_bank_spares``) and to the routed 1.2 ECO top (``wcb_top_spares``), so
that a later change can be made in metal alone. The stage is
``spares/add_spares.tcl``, run by ``make bank-spares-layout`` and
``make top-spares-layout`` on the routed ODB of each level. The runs below
were made in the working build of commit 657f390 with the release 1.4 files
not yet committed; the figures of the stage come from its logs
(``6_0_spares.log``) and from ``make spares-map-checks``.

How the stage works
-------------------

The stage notes every cell, takes out the fill and joins neighbouring fill
cells into free runs of each row. Each region of the level gets a grid of
cluster centres. The points within the search radius of a grid point, clear of
the keep-out, are ranked by their free area, and the cluster goes where the
first five spread it least. Each cell of the cluster, the widest first, takes
the nearest free run spot round the centre, so no existing cell moves and no
legaliser is needed. A grid point whose cluster fits nowhere within the spread
limit is dropped. Every spare input is then tied to the cluster's
``TIELOx1`` and every output is left open. Each spare flop's clock joins an
ungated ``clk_core`` leaf that drives no port or boundary register (below).
The tie nets and the changed leaves are routed incrementally, the fill goes
back under its own names wherever no spare stands, and the gaps left are
filled with ``SPARE_FILLER_*`` cells. The spares, their tie cells and tie
nets are marked dont-touch in the database, so that later repairs leave
them.

A port or boundary register is one that an input port or a partition output
reaches through logic alone, or that reaches an output port or a partition
input through logic alone. This is the sense in which the 1 GHz grade's
``in_flight`` counters, fed by ``l2_wr*_ready`` through a ripple of adders,
are port registers.

.. list-table:: Spare cells added
   :header-rows: 1

   * - level
     - clusters
     - each of the ten common functions
     - SDFHx1
     - tie cells
     - cells added
     - largest spread of a cluster
     - farthest logic cell from a cluster
   * - wcb_bank_spares
     - 24
     - 24
     - 12
     - 24
     - 276
     - 1.56 um
     - 13.40 um (bound 15 um)
   * - wcb_top_spares
     - 28
     - 28
     - 0
     - 28
     - 308
     - 7.13 um
     - 18.81 um (bound 20 um)

The ten common functions are ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and ``AO22x1``,
all LVT.

Bank
----

The bank's 24 clusters stand in two rows of eight below the SRAM block and
two by two in the rows at each side of it. A first trial with an 8 by 4 grid
over the whole core kept 28 clusters, because the points just above the rows
under the SRAMs still found room there, so the regions were drawn round the
SRAM block instead. The drain valid output's last stages (``_18730_``,
``output680`` and the ``dr_valid`` register) keep 3 um of free rows round
them.

Only 19 of the bank's 262 register clock nets are ungated ``clk_core`` leaves
with no port or boundary register: every bank port is registered, and 682
port registers share most leaves. With the nearest such leaf as the rule, a
first run hung spare flops up to 98.6 um from any register of their leaf and
put eight of them on one leaf. The stage therefore takes at most two spare
flops a leaf, and leaves out a flop whose nearest free leaf has no register
within 25 um, rather than lay a long clock stub. 12 clusters keep their flop,
on 9 leaves, the farthest 23.65 um from a register of its leaf; the other 12
(clusters 3 to 7, 11 to 15, 22 and 23, the port edge and the SRAM block's
corners) have none. ``spares/wcb_bank.toml`` and
``spares/wcb_bank_spare_flops.txt`` list this, and the spare map check holds
the layout to them.

Top
---

On the 1.2 top's final DEF the spine's rows are 79.8% full of logic cells
(6,381.2 um2 of 7,995.5 um2, filler and tap cells left out, by
``scripts/row_utilization.py``), 0.6 point over release 1.1's 79.2% by the
same count. A whole cluster of the ten common functions and a tie cell is
3.834 um of row, 1.035 um2. The spine's free space is uneven: in 10 um bins
the outer thirds of each half are 2 to 10% free, the parts near the middle
channel 20 to 70%.

The top's clusters hold no flop. Every one of its 337 register clock nets
reaches a port or a partition through logic: 8,369 of its 10,873 clk_core
registers are port or boundary registers in the sense above, so no leaf
qualifies. A first run that kept the flop in each cluster dropped 7 of its 28
grid points, since no run of 1.35 um was free nearby in the dense outer parts.

The clusters stand on a grid of 7 by 2 in each half of the spine, between
the log SRAMs' row ends and the 10 um middle channel, and 3 um clear of each
port edge. The L2 ready inputs' paths into the ``in_flight`` counters (38
cells), the counters, their four clock-leaf drivers and the cells that the
1 GHz grade sizes or moves (``_30213_``, ``port_input8809``), 56 cells in
all, keep 3 um of free rows round them. The 28 clusters add 308 cells,
29.0 um2, and take the spine's logic cells from 79.8% to 80.2%.

The spares were taken only after a trial global route of the whole top from
the placement with them (``make top-spares-trial``, ``spares/trial_route.tcl``:
every signal and clock wire of a copy taken out, then the flow's global route
with its reserve of a quarter of M2 and M3 and a sixth of M4 to M7). The 1.2
top was routed the same way beside it:

.. code-block:: text

   spares-trial: release_1_2: 0 gcell edges over the reserve
   spares-trial: spares: 0 gcell edges over the reserve

   release_1_2: [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
                Total          2207628        832500           37.71%             0 /  0 /  0
                [INFO GRT-0018] Total wirelength: 569212 um
   spares:      [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
                Total          2207628        832989           37.73%             0 /  0 /  0
                [INFO GRT-0018] Total wirelength: 569668 um

Both end with no edge over the reserve, and the spares add 456 um of
estimated wire, so the clusters were not thinned.

Incremental routes
------------------

The bank's tie nets and nine leaves routed with 14, 3 and then 0 violations
in the router's passes, the top's tie nets with 13, 1 and 0. Neither level's
routing, placement or LVS check found anything (sign-off below).

Sign-off at 900 MHz
-------------------

Both levels passed a whole run with ``--record`` in the working build
(``make bank-spares-signoff`` and ``make top-spares-signoff`` with
``SIGNOFF_FLAGS=--record``), the bank with 29 checks and the top with 31:

.. code-block:: text

   SIGNOFF PASS wcb_bank_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wcb_top_spares: 31 passed; not applicable: antenna, rebuilt, record

Their [frozen] tables hold ports, pins, pin order, outline, placement, logic
and clock tree against the released DEFs. The bank's 12 spare flops are the
only logic and clock-tree changes, listed under ``except``; the top's tied,
open spares change neither. The spares cost almost nothing at 900 MHz:

.. list-table::
   :header-rows: 1

   * - figure
     - wcb_bank (1.1)
     - wcb_bank_spares
     - wcb_top_eco (1.2)
     - wcb_top_spares
   * - setup at SS (ps)
     - +89.1
     - +88.9
     - +77.1
     - +76.8
   * - hold at FF (ps)
     - +11.1
     - +11.0
     - +8.8
     - +8.8
   * - placed cells
     - 20,758
     - 21,034
     - 37,385
     - 37,693
   * - cells added, nets rerouted
     - –
     - 276, 52
     - –
     - 308, 36
   * - power on the workload (mW)
     - 38.25
     - 38.31
     - 179.22
     - 179.44
   * - leakage (mW)
     - 0.676
     - 0.677
     - 0.316
     - 0.316
   * - static drop, worse rail (%)
     - 0.354
     - 0.354
     - 1.808
     - 1.811
   * - routed wire (um)
     - 181,196
     - 181,414
     - 482,616
     - 482,849
   * - port skew (ps)
     - 7.3
     - 7.4
     - 15.3
     - 15.3

The release 1.3 columns are from its release run, and the spare levels' from
their record runs.

Cost to the 1 GHz grade
-----------------------

Before the metal-only ECO, both levels with spares were timed at 1.000 ns with
the grade's constraints and their record runs' parasitics
(``make spares-grade-start``: the worst path of each group at each level, the
top through the spare bank's views, the partition insertion check and both
levels flat), as the run record "Starting point of the 1 GHz grade" did on the
released databases. The top's groups read exactly as they did there, the
in_flight counters included (-34.0 ps from ``l2_wr1_ready``, the crossbar
-6.6 ps, the L2 output register +1.2 ps). At the bank the worst group moves by
0.2 ps:

.. list-table:: At 1.000 ns before the grade's ECO (ps)
   :header-rows: 1

   * - check
     - released databases
     - with spares
   * - bank, all paths, setup at SS (``dr_valid``)
     - +13.2
     - +13.0
   * - bank, all paths, hold at FF
     - +11.2
     - +11.2
   * - top, all paths, setup at SS (``in_flight``)
     - -34.0
     - -34.0
   * - top, all paths, hold at FF
     - +8.8
     - +8.8
   * - flat, func, setup at SS
     - -20.12
     - -18.17
   * - flat, func, hold at FF
     - +4.44
     - +4.24
   * - flat, shift, hold at FF
     - +6.12
     - +5.45
   * - partition insertion, worst from the joint mean at SS
     - 28.4, after the ECO (record "1 GHz grade timing ECO")
     - 18.9 (bound 30)

.. code-block:: text

   check_flat_timing: func_ss            -18.17      -54.68      21.79       0.00
   check_flat_timing: func_ff            185.71        0.00       4.24       0.00
   check_flat_timing: shift_ss           593.89        0.00      27.78       0.00
   check_flat_timing: shift_ff           783.51        0.00       5.45       0.00
   check_clock_tree: PASS wcb_top

The flat setup miss is the in_flight counters', which the grade's ECO closes,
and the check fails there, as it did on the released databases. The spares
take 0.2 ps of flat hold in functional mode and 0.7 ps in shift, from the
bank's spare flops on its clock leaves.

Not done
--------

- The bank has spare flops in 12 clusters only, and the top none. A
  sequential fix in the spine would have to use a bank spare flop or none.
- The rule on clock leaves follows the plan, and no leaf was tried against
  the clocks checks with a spare flop on a port register's leaf.
