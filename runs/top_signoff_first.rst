First whole sign-off of wcb_top
===============================

The routed top of commit 67faa6d, built against the routed bank's views, went
through one whole sign-off run (``signoff run signoff/wcb_top.toml -j 4``,
about 25 min). Timing, the tree, routing, DRC and LVS passed. It failed four
checks:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - gatesim
     - a bank assertion fired before the first reset
     - the assertions were live from time zero, while the netlist starts
       unknown
   * - structure
     - constant outputs and unread inputs
     - ``l2_wr*_addr[1]`` (addr[6], the channel's number), the transaction
       ID's top bit, and register address and data bits that no field uses
   * - ir
     - VDD 6.03%, VSS 5.51%, against the top's 2.0% share
     - four bump rows, two of each net and 95.4 um apart
   * - record
     - no row for the top in ``runs/signoff.csv``
     - no whole run of the top had passed

Every other figure of that run: setup slack +107.9 ps at SS, hold slack
+3.4 ps at FF, clock latency 280 ps with 24 ps of skew, 44,485 placed cells
at the top and 100,745 at all levels, die 238.572 x 190.890 um, power 180 mW.

Fixes
-----

The bank's assertions are now armed by a 32-bit pattern that only reset
writes (commit 353cbad), and a gatesim-only run then passed. The constant and
unread ports that the specification fixes are listed under ``[[allow]]`` with
their reason (commit ff50899). The bumps went from four rows to eight, which
alternate between VDD and VSS 23.85 um apart, and the sign-off configuration
names three feed points on each of the two own-net M9 straps under every bump.
A drop run of the routed top with the flow's analysis at those feed points
(``make top-ir``) then read 3.71% on VDD and 3.86% on VSS, both at the port
edge of ``u_bank3``. That run gave M8 and M9 the resistance of the flow's
final report, not the kit's that sign-off takes, so its figure is an estimate
until a whole run reads the drop.
