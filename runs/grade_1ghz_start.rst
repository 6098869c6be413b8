Starting point of the 1 GHz grade
=================================

Before any edit, the routed 900 MHz databases were timed at 1.000 ns with the
grade's constraints: the bank of release 1.1 (DEF 3e6fb866fa2c) and the top of
release 1.2 (DEF 6b4ac465134d), each with the parasitics of its own sign-off
run and the top with the 1.1 bank's views. Every group below +10 ps counts as
failing. The runs were made in the working build of commit 0c4e1f0 with the
grade's final constraints (``make worst-paths-bank`` and
``make worst-paths-top`` with the grade's SDC, ``make grade-flat-bank-round``
on the 1.1 bank, ``signoff run --only power,ir`` on the 1.1 bank and
``signoff run --only levels,power,ir`` on the 1.2 top).

Worst path of each group
------------------------

Setup at SS and hold at FF, in ps, functional mode unless named.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - setup
     - hold
     - worst setup path
   * - wcb_bank
     - all paths
     - +13.2
     - +11.2
     - ``u_drain.dr_valid`` to ``dr_valid``
   * - wcb_bank
     - output ports
     - +13.2
     - +50.0
     - the same
   * - wcb_bank
     - drain
     - +22.2
     - +22.6
     - ``u_tags.g_entry[8]...state[1]`` to ``u_drain.d1_pending[1]``
   * - wcb_bank
     - tag match
     - +56.6
     - +43.2
     - ``u_store.b1_payload[150]`` to ``u_store.b2_entry[2]``
   * - wcb_bank
     - scan chains, shift
     - +4749.2
     - +11.5
     -
   * - wcb_top
     - input ports
     - **-34.0**
     - +9.7
     - ``l2_wr1_ready`` to ``u_l2_arbiter1.in_flight[6]``
   * - wcb_top
     - crossbar
     - **-6.6**
     - +16.2
     - ``u_crossbar.credit_return[2]`` to ``u_crossbar.g_register[1].held_data[25]``
   * - wcb_top
     - L2 output register (and drain)
     - **+1.2**
     - +26.2
     - ``u_bank1/dr_valid`` to ``u_l2_arbiter1.l2_wr_data[200]``
   * - wcb_top
     - log
     - +15.0
     - +13.1
     - ``inv0_ready`` to ``u_inv_log.port_open[0]``
   * - wcb_top
     - output ports
     - +83.3
     - +50.5
     - ``u_core_reset_sync/q`` to ``l2_comp0_ready``
   * - wcb_top
     - scan chains
     - +113.6
     - +8.8
     - ``scan_in[17]`` to an arbiter slot
   * - wcb_top
     - L2 write ports
     - +174.5
     - +51.1
     -
   * - wcb_top
     - snoop gather
     - +473.7
     - +78.3
     -
   * - wcb_top
     - all paths, shift
     - +593.9
     - +9.7
     -

Three classes of the top fail: the L2 ready inputs into the outstanding-write
counters, the crossbar's held data, and the bank's ``dr_valid`` into the L2
output registers. The bank passes every class at the budgets of the
specification's section Boundary budgets of the 1 GHz grade. With 800 ps for
``dr_valid``, the first choice, it read -6.8 ps, and the budget went to the
measured 780 ps. The 1.1 bank at 60% of the period (667 ps on every port) read
-62.1 ps on ``dr_data``, which is why the budgets were split by interface.

Flat timing and hold
--------------------

Both levels flat, with both sign-off parasitics and the grade's top
constraints (``make grade-flat-bank-round`` with the 1.1 bank):

.. code-block:: text

   check_flat_timing: func_ss            -20.12      -61.88      19.77       0.00
   check_flat_timing: func_ff            185.96        0.00       4.44       0.00
   check_flat_timing: shift_ss           593.92        0.00      28.40       0.00
   check_flat_timing: shift_ff           783.53        0.00       6.12       0.00

Flat setup fails on the same counters (-20.1 ps at ``u_l2_arbiter1.in_flight[6]``),
less than the top's -34.0 ps through the bank's view. Flat hold is +4.4 ps in
functional mode and +6.1 ps in shift, against +11.2 ps for the bank alone and
+8.8 ps for the top. That leaves each level's ECO a hold margin of its own,
7 ps at the bank and 4 ps at the top, and no cell with less than 8 ps of flat
hold slack may be made faster: 15 ps at the bank and 12 ps at the top.

Static drop and SLVT share
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - power on the workload at 1.000 ns
     - drop VDD
     - drop VSS
     - limit
     - SLVT share
   * - wcb_bank (1.1)
     - 42.40 mW
     - 0.392%
     - 0.316%
     - 0.45%
     - 0.13% (28 of 20,758 cells)
   * - wcb_top (1.2)
     - 198.7 mW
     - 1.933%
     - 2.004%
     - 2.05%
     - 0.57% (214 of 37,385 cells)

The bank's figures come from ``signoff run --only power,ir`` on the 1.1
bank with the grade's limits, whose workload runs at ``+period_ns=1``.
The top's come from ``signoff run --only levels,power,ir`` on the 1.2 top with
the grade's limits and the 1 GHz bank's views, GDS and sign-off report. The
sign-off draws a partition's power only from a passing whole run on the same
GDS, which the 1.1 bank has not at 1.000 ns; the 1 GHz bank differs from it in
three cells on the ``dr_valid`` output path (42.40 mW in both). Without the
partitions' power the top read 29.1 mW and 0.72%. Summed with the bank's, the
drop is 2.33% on VDD and 2.32% on VSS against 2.5%. No ECO means can lower it,
since the bump points are kept, and the ECO added few cells, so the drop was
judged closed before the first round.
