Metal-only ECO of AGE_LIMIT
===========================

Release 1.4 makes ``AGE_LIMIT`` reset to 8 instead of 16 as a metal-only ECO
on the routed top with spares (``wcb_top_spares``), signed off as the level
``wcb_top_metal``. ``metal/metal_eco.tcl``, run by ``make metal-layout``,
reads the routed ODB, connects four spares and routes the changed nets; no
cell is added, removed, moved or resized, and the fill stays. The figures
below come from the working build of commit 657f390 with the release 1.4 files
not yet committed.

The change
----------

The script finds bits 3 and 4 of ``u_regs.age_limit`` and the gate ahead of
each D input by query. Synthesis built the hold, load and reset of each bit
into one gate:

.. list-table::
   :header-rows: 1

   * - bit
     - gate
     - next state
     - reset
   * - 3
     - ``_30543_`` (AO32x1)
     - (!write & run & value) | (data & write)
     - 0
   * - 4
     - ``_30545_`` (OA33x2)
     - (!write | data) & (write | reset | value)
     - 1

Here ``write`` is the decoded write of ``AGE_LIMIT`` (net ``_14217_``, low
during a reset), ``run`` the synchronized reset's inactive level
(``net7037``) and ``reset`` its active level (``net10500``). The script reads
each of these from the gates' pins and stops unless both gates share the write
enable. The new logic swaps the reset values:

.. list-table::
   :header-rows: 1

   * - bit
     - new next state
     - spares
     - distance from the registers
   * - 3
     - write ? data : (reset | value)
     - ``spare_4_ao22``, ``spare_4_or2``
     - 9.30 um, 8.90 um
   * - 4
     - write ? data : (run & value)
     - ``spare_3_ao22``, ``spare_4_and2``
     - 9.72 um, 8.83 um

Each spare is the nearest unused one of its function to the two registers.
The spares' inputs come off their tie nets, their outputs drive four new nets
(``metal_age_limit3_kept``, ``metal_age_limit3_next``,
``metal_age_limit4_kept``, ``metal_age_limit4_next``), and each register's D
input moves to its AO22. The old AO32 and OA33 stay in place with open
outputs, like spares, and the other 276 spares stay tied and open.

.. image:: ../doc/images/wcb_top_metal_spares.png
   :alt: The spine after the ECO, spares in green, the four used spares in red and tie cells in blue

The spine after the ECO (``make metal-picture``): spares in green, the four
that the ECO uses in red, near the middle of the left half, and the tie cells
in blue.

Nets and layers
---------------

Sixteen nets were routed again from scratch: the four new ones, the two old D
nets, the two tie nets that lost pins, and the eight nets that gained a load
(``write``, ``!write``, ``run``, ``reset``, both registers' values and both
data bits). Their wiring changed on M2 to M7, by the DEFs of both levels:

.. list-table:: Wire of the rerouted nets (um)
   :header-rows: 1

   * - layer
     - change
   * - M2
     - +21.95
   * - M3
     - +14.89
   * - M4
     - +42.15
   * - M5
     - +28.66
   * - M6
     - -4.04
   * - M7
     - +15.94

The router's passes ended with 9, 2, 1 and 0 violations. The base layers, the
clock tree, the pins and the outline are unchanged ([frozen] of
``signoff/wcb_top_metal.toml`` against the final DEF of ``wcb_top_spares``,
with goals of zero cells added, removed, moved and resized), as the sign-off
below shows.

Sign-off and paths through the spares
-------------------------------------

``wcb_top_metal`` passed a whole run with ``--record`` in the working build
(``make metal-signoff SIGNOFF_FLAGS=--record``):

.. code-block:: text

   SIGNOFF PASS wcb_top_metal: 31 passed; not applicable: antenna, rebuilt, record

Its goals read 0 cells added, removed, moved and resized, and 23 nets
rerouted: the sign-off counts every net whose wiring differs, which takes in
seven neighbours of the 16 that the script routed again. Both [[fault]]
patches failed the testbench as they must: the output register without the
byte mask, and ``AGE_LIMIT`` reset to 16. The bench, its netlist runs
(gatesim on the synthesized and final netlists), equivalence with release
1.4's synthesis and the RTL match all passed.

The worst path of each group, with each level's own sign-off parasitics
(``make metal-paths``), changes only in the group into bits 3 and 4 and in
shift mode, whose worst setup path now ends at ``age_limit[3]``:

.. list-table:: Worst paths at 900 MHz (ps)
   :header-rows: 1

   * - group
     - wcb_top_spares
     - wcb_top_metal
   * - AGE_LIMIT bits 3 and 4, setup at SS
     - +442.0
     - +374.9
   * - AGE_LIMIT bits 3 and 4, hold at FF
     - +50.9
     - +68.4
   * - all paths, func, setup at SS / hold at FF
     - +77.0 / +8.8
     - +78.8 / +8.8
   * - all paths, shift, setup at SS
     - +704.9
     - +667.0

The worst setup path into the bits starts at the core reset synchronizer and
ends at ``age_limit[4]``, whose next state now comes through ``spare_4_and2``
and ``spare_3_ao22``. Whole-level
setup reads +77.0 ps at the top with spares and +78.8 ps after the ECO by
this method, and +76.8 and +77.0 ps in their sign-off runs.

Turnaround
----------

The ECO stage took 8 s on 4 threads, its final report 33 s and the merged GDS
27 s, about 1.1 min from the routed top with spares to a GDS. A rebuild of the
top from synthesis to GDS in a scratch build folder (``make top-gds`` with
``TOP`` set to it) took 201 s, and sign-off of either is the same whole run.
Only the metal layers and vias change, so only their masks would.
