1 GHz grade of release 1.4
==========================

Release 1.4 makes the 1 GHz grade again from its own databases:
``wcb_bank_1ghz`` from the routed bank with spares (``wcb_bank_spares``) and
``wcb_top_1ghz`` from the routed top after the metal-only ECO
(``wcb_top_metal``), with release 1.4's synthesis and the parasitics of those
levels' record runs. The stages, constraints and limits are those of release
1.3 (run record "1 GHz grade timing ECO"), with three changes:

- Every ``spare_*`` cell, used or not, is kept LVT and off every swap and
  sizing list (``GRADE_KEEP_LVT``). No spare appears in either level's list of
  changes, and the spare map check passes on both final DEFs.
- Buffer insertion for the clock skew and the hold repair legalise their new
  cells by shifting neighbours one or two sites. In the first run this moved
  15 start cells that the ECO never changed, which the [frozen] placement check
  failed. Both sessions now note every cell's place first and put back each
  one that moved (18 after the skew buffers, 21 after the hold repair), and
  the finishing session legalises the new and sized cells round them with
  every other cell locked. Only ``_30213_`` and ``port_input8809`` move, as in
  release 1.3.
- The top's hold margin is 7.6 ps instead of 4 ps, to take in the 3.6 ps by
  which release 1.3's sign-off fell short of its repair's estimate.

The runs were made in the working build of commit 657f390 with the release
1.4 files not yet committed. The starting point at 1.000 ns on the levels with
spares is in the run record "Spare cells".

The stages
----------

.. code-block:: text

   wcb_bank_1ghz
   timing_eco: start, setup -1.6 ps at SS
   timing_eco: swap round 1, 2 ends under 15 ps, 18 cells to SLVT, setup 17.8 ps at SS
   timing_eco: 0 cells sized, refused by reason: sequential 3 macro 1
   timing_eco: after the changes, hold 11.1 ps at FF
   timing_eco: after placement and route, setup 17.8 ps at SS

   wcb_top_1ghz
   timing_eco: start, setup -34.1 ps at SS
   timing_eco: swap round 1, 41 ends under 15 ps, 164 cells to SLVT, setup -14.9 ps at SS
   timing_eco: size round 1, 4 ends under 15 ps, 7 cells sized, setup -14.3 ps at SS
   timing_eco: after repair, setup -14.2 ps at SS
   timing_eco: after useful skew, their own launches 519.9 ps, setup 7.1 ps at SS
   timing_eco: 18 shifted cells put back where they stood
   timing_eco: after the changes, hold 2.9 ps at FF
   timing_eco: 21 cells shifted by the hold repair put back where they stood
   timing_eco: 2 hold buffers, hold 8.3 ps at FF
   timing_eco: after placement and route, setup 4.3 ps at SS

The bank starts 10 ps better than in release 1.3 (-11.6 ps) by the stage's
own reading of ``dr_valid``, since the port budget there counts from a
reference register that the spare flops' leaves moved, and closes with 18
swaps and no sizing. The bank's [frozen] table therefore no longer names the
inverter that release 1.3 sized and moved.

Sign-off
--------

Both levels passed a whole run with ``--record`` (``make bank-1ghz-signoff
top-1ghz-signoff SIGNOFF_FLAGS=--record``):

.. code-block:: text

   SIGNOFF PASS wcb_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wcb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - wcb_bank_1ghz, 1.3
     - wcb_bank_1ghz, 1.4
     - wcb_top_1ghz, 1.3
     - wcb_top_1ghz, 1.4
   * - setup at SS (ps)
     - +22.6
     - +32.8
     - +5.8
     - +8.5
   * - hold at FF (ps)
     - +11.1
     - +11.0
     - +1.3
     - +2.3
   * - cells added, resized, moved
     - 0, 2, 1
     - 0, 18, 0
     - 5, 164, 2
     - 6, 168, 2
   * - power on the workload (mW)
     - 42.40
     - 42.45
     - 198.73
     - 199.38
   * - static drop, worse rail (%)
     - 0.392
     - 0.392
     - 2.005
     - 2.007
   * - mutants, all / control (%)
     - 93.3 / 100
     - 100 / 100
     - 93.3 / 85
     - 96.7 / 85

Release 1.3's columns are from its release run. The worst setup path of the
top is again ``l2_wr0_ready`` into ``u_l2_arbiter0.in_flight[6]``, and the
worst hold path ``u_l2_arbiter1.g_side[1].slot_count[2]`` into
``in_flight[1]``. The higher hold margin bought 1.0 ps at sign-off: the
repair estimated +8.3 ps on the start's parasitics and the extraction of the
repaired layout read +2.3 ps, so the gap grew from 3.6 to 6.0 ps. Both
figures stay below the plan's targets (10 ps of setup on every class, 4 ps of
hold), as in release 1.3, and stay in ``signoff/pending`` with their causes.
Release 1.4's testbench catches the bank's mutants 7 and 12 and the top's
mutant 26, which release 1.3's locked testbench let survive at 1.000 ns.

The grade's own checks (``make grade-checks``) are in the run record
"Release 1.4 against release 1.3".

Not done
--------

- No third attempt at the top's two margins was made in release 1.4 beyond
  the raised hold margin; the setup class and the hold figure are release
  1.3's open items, improved but not closed.
