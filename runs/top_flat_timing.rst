Flat timing and clock insertion across the hierarchy
====================================================

``make check-flat`` times the routed top with the routed bank's netlist in
each of the four copies, the top's parasitics and the bank's under each
instance (``read_spef -path``), in both modes at SS and FF. ``make
check-clock-top`` compares each copy's clock pin arrival plus the insertion
that its timing view states with the top's registers on the copy's boundary.

First run
---------

The first run on the routed top (layout of commit 67faa6d, rebuilt at commit
622ee27) failed both checks:

.. code-block:: text

   check_flat_timing: func_ss           -123.84    -2478.01    -231.94 -179501.73
   check_flat_timing: func_ff            159.58        0.00    -138.93 -123237.05
   check_clock_tree: ss: FAIL u_bank0: pin 114.7 ps + stated 193.2 at 29.2 ps slew = 307.9 inside,
     1986 boundary registers outside 114.7 to 300.0 (mean 288.1), ... worst from the joint mean 173.4, bound 30

Every failing path began or ended at a port. The flat script read the
constraints before any clock tree was declared built, so the port budgets
counted from an ideal clock while the registers saw the propagated 298 ps:
an input path of 80 ps met a hold requirement of 312 ps. The clock check had
taken each partition's own clock pin, 114.7 ps, for one of the top's
registers on its boundary. Both scripts were fixed (commit 9684662): the flat
script declares the tree built before it reads the constraints, and the clock
check leaves the partitions out of the top's registers. Both still fail on
their bad inputs in ``tests/cases``.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - commit 9684662
     - func SS
     - +95.8
     - +5.9
   * -
     - func FF
     - +292.0
     - +3.0
   * -
     - shift SS
     - +722.6
     - +26.3
   * -
     - shift FF
     - +904.8
     - +7.0
   * - commit 09ff114 (new grid)
     - func SS
     - +95.1
     - +15.0
   * -
     - func FF
     - +304.0
     - +5.1
   * -
     - shift SS
     - +721.2
     - +25.7
   * -
     - shift FF
     - +904.1
     - +7.0

TNS was 0 in every case. With the new grid the copies' registers sit 5.4 ps
earlier to 10.0 ps later than the top's registers on their boundaries (bound
30 ps), against 19.0 to 24.4 ps later before. Fewer than 0.2% of the drivers
have no parasitics (64 of 44,891 cells at the top with the new grid, 37 of 24,493 in each copy),
where the script allows 2%.
