AGE_LIMIT reset value of release 1.4
====================================

Release 1.4 changes one function of the top: ``AGE_LIMIT`` resets to 8
instead of 16. ``metal/rtl.patch`` changes bits 3 and 4 of the synchronous
reset of ``age_limit`` in ``wcb_regs`` and nothing else, and
``metal/tb.patch`` changes the testbench. ``make metal-src`` applies
``eco/rtl.patch``, ``eco/tb.patch`` and then both patches to a copy in
``build/wcb_top_metal/src``. The figures below come from the working tree on
commit 657f390 with these changes not yet committed, at 1.111 ns unless a
period is named.

Testbench change
----------------

The reference model resets ``AGE_LIMIT`` to 8. A read requested before a core
reset is judged against the value before the reset and the reset value, as
before, so a read that the core side served just before the reset passes with
its old value (Saker-WCB interface, section Reset). The model now also keeps
what ``STATUS`` and ``COMP_UNKNOWN`` held before the last core reset and
judges such a read against those records too, which the locked model did not.

The directed case ``test_age_reset`` runs at the end of ``+test=regs``, since
the bench takes at most twelve runs, and alone as ``+test=age_reset``. It
reads ``AGE_LIMIT`` as follows:

- after a ``clk_core`` reset alone (37 written before, 8 read), with the read
  requested during the reset, so that the core side serves it in the first
  cycle after the reset ends;
- after a ``clk_cfg`` reset alone, with the request raised on the first
  ``clk_cfg`` edge after the reset ends (8 read), and after a write of 37 and
  a second ``clk_cfg`` reset (37 read);
- across a ``clk_core`` reset in mid-traffic, requested 30 cycles before the
  reset so that the core side serves it before the reset and its acknowledge
  reaches the port after it (37 read, the case fails if the acknowledge comes
  first), and again after the reset (8 read).

After each ``clk_core`` reset, with no register write since, it stores one
line to each bank in one cycle and keeps each bank's idle count below
``IDLE_LIMIT`` with a store to another line of the bank every 8 cycles. After
the reset alone the lone lines take entry 0, and after the mid-traffic reset
entry 3, behind three lines written with their completions held. The first
L2 write of each lone line must come 16 x ``AGE_LIMIT`` + 13 to + 14 cycles
after its store, and its transaction ID must name the expected entry.

The window, for a store accepted in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t+7
     - entry allocated in B2, age 0
   * - t+135
     - age count reaches 8 (16 x 8 cycles after allocation)
   * - t+136
     - urgent bit set
   * - t+137
     - picked (D0)
   * - t+141
     - first ``l2_wr{w}_valid`` of the line (pick + 4)
   * - t+142
     - the same for the other bank of the channel, picked in the same cycle,
       which waits one cycle for the output register

Measured on the patched RTL: 141 and 142 cycles in both placements, one line
of each channel at 141 and the other at 142, the same at 1.000 ns and in the
sign-off command's simulator. Release 1.2's RTL gives 269 and 270
(16 x 16 + 13 and + 14), which the check rejects.

Runs
----

Patched RTL: ``make metal-bench-sim``. Release 1.2's RTL
(``build/wcb_top_eco/src/rtl``): ``make metal-bench-old-rtl``, which expects
``FAIL 3 of 12 runs: +test=regs, +test=cfg_reset, +test=random_resets +seed=3``
and both failure messages below. ``+test=age_reset`` alone ran through
``scripts/run_bench.py --runs``. Every run took 0.3 to 1.4 s in the
simulator, and each make target 18 to 24 s, as the machine's load varied.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
     - patched RTL
     - why
   * - ``+test=workload``
     - pass
     - pass
     - reads no ``AGE_LIMIT`` and times no age drain
   * - ``+test=latency``
     - pass
     - pass
     - writes its drain limits before any traffic
   * - ``+test=epochs``
     - pass
     - pass
     - writes ``AGE_LIMIT`` before each age-bounded phase
   * - ``+test=conflicts``
     - pass
     - pass
     - reads no ``AGE_LIMIT`` and times no age drain
   * - ``+test=snoops``
     - pass
     - pass
     - writes its drain limits before any traffic
   * - ``+test=entries``
     - pass
     - pass
     - writes ``AGE_LIMIT`` (6 and 4) before timing age drains
   * - ``+test=regs``
     - FAIL
     - pass
     - reads the reset value, and ends with the directed case
   * - ``+test=core_reset``
     - pass
     - pass
     - reads ``WATERMARK`` and ``IDLE_LIMIT`` after its resets, not
       ``AGE_LIMIT``, and times no age drain
   * - ``+test=cfg_reset``
     - FAIL
     - pass
     - reads the never-written ``AGE_LIMIT`` in its random register traffic
   * - ``+test=random +seed=1``
     - pass
     - pass
     - writes the drain limits at the start of every phase
   * - ``+test=random +seed=2``
     - pass
     - pass
     - writes the drain limits at the start of every phase
   * - ``+test=random_resets +seed=3``
     - FAIL
     - pass
     - reads ``AGE_LIMIT`` after the core reset of cycle 7062
   * - ``+test=age_reset`` (alone)
     - FAIL
     - pass
     - the directed case

At 1.000 ns (``+period_ns=1.0`` added to each run) all 12 runs pass on the
patched RTL, and only ``regs`` and ``cfg_reset`` fail on release 1.2's RTL.
The random draws of ``random_resets +seed=3`` differ at that period, and no
read of ``AGE_LIMIT`` follows one of its core resets before the next write of
the limits. Lines from release 1.2's RTL::

   ERROR cycle 276: AGE_LIMIT reads 00000010, expected one of 8 8
   ERROR cycle 276: register 04 reads 00000010, the test expects 00000008
   ERROR cycle 42859: after a clk_core reset alone, line 2440000001c in entry 0 of bank 0 was first written 269 cycles after its store, the reset value of AGE_LIMIT drains it after 141 to 142 cycles
   ERROR cycle 4624: AGE_LIMIT reads 00000010, expected one of 8 8      (cfg_reset)
   ERROR cycle 7118: AGE_LIMIT reads 00000010, expected one of 8 8      (random_resets +seed=3)

``make eco-bench-sim`` still passes all 12 runs of release 1.2's testbench on
release 1.2's RTL, and ``make eco-bench-old-rtl`` still fails all 12 on
release 1.1's.

Sign-off groups and mutants
---------------------------

``signoff run --only design,bench`` (coverage and mutants where named) ran on
temporary copies of the configurations, each naming the design file of its
level:

.. list-table::
   :header-rows: 1

   * - design file
     - groups
     - result
   * - ``designs/wcb_top_metal.json``
     - design, bench, coverage, mutants
     - pass; the bench group took 42 to 47 s, of which the 12 runs took
       about 2 s and the build the rest; mutants 29 of 30 and 17 of 20
   * - ``designs/wcb_top_1ghz.json``
     - design, bench, coverage
     - pass; lines and branches 100%
   * - ``designs/wcb_bank_1ghz.json``
     - design, bench, coverage
     - pass; lines and branches 100%
   * - ``designs/wcb_bank_spares.json``
     - design, bench
     - pass

The drain-trigger bench ``tests/bench/wcb_drain_tb.sv`` writes ``AGE_LIMIT``
before any store in both of its runs, so it does not depend on the reset
value. Around release 1.4's RTL it passed both runs in the coverage group of
both 1 GHz levels, with lone lines written 141 to 142 cycles after their
stores (128 to 168 allowed).

The mutant draw of the patched top leaves the same survivors as release 1.2's
(``all`` 0; ``control`` 90, 93 and 106). A first version of the case that
timed lone lines in entry 0 only let mutant 26 survive (age bit 6 of bank 3
entry 3 stuck at 1, urgent from allocation). Release 1.2's bench had caught it
only through the false ``STATUS`` failure that the model now avoids::

   ERROR cycle 12564: STATUS reads 0000000f, expected bits 00000000 with optional bits 00000000

The lone lines after the mid-traffic reset therefore take entry 3, and the
case now catches 26 in ``+test=regs``::

   ERROR cycle 44561: after a clk_core reset in mid-traffic, line 24400000087 in entry 3 of bank 3 was first written 26 cycles after its store, the reset value of AGE_LIMIT drains it after 141 to 142 cycles

Synthesis
---------

``make metal-synth`` synthesized the patched top in under a minute with the
top's script, libraries and settings: 27,244 cells, 10,927 of them registers,
and the clock met with 7 ps to spare by synthesis's estimate, against 27,171
cells and 2 ps for release 1.2's patched top. The withdrawn-shape check passed
on the sources and on the netlist.

Not checked here
----------------

- No netlist ran the patched bench, and no equivalence was proved. Both are
  made by the levels' sign-off.
- The model judges a ``STATUS`` or ``COMP_UNKNOWN`` read against the records
  before the last core reset only, so a read that spans two core resets can
  still fail a correct design. No test makes one. The fix was tried on a
  scratch copy of the bench with the probe
  ``tests/cases/tb_probe_long_hold_status_reset.diff`` (reads of
  ``WATERMARK``, ``STATUS`` and ``COMP_UNKNOWN`` served just before a core
  reset): it passed, and failed with the locked model's check.
- Seeds 1 to 80 of ``+test=random_resets`` pass on the patched RTL at 1.000
  ns. At 1.111 ns seed 47 fails there, and seeds 16 and 47 fail with release
  1.2's bench on release 1.2's RTL. Seed 16 is the read across a core reset
  that the model now handles. Seed 47 is the model's value matching: one byte
  held 256 unmatched values from cycle 13002, and a write then matched a
  repeated value ("L2 write of row 40000000000 carries a store of core 1 after
  its barrier 9"). That weakness stays.
