Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a new clone of commit
79bb30e with an empty build folder and an empty home, from 12:42 to 14:24 UTC
(6,114 s, 101.9 min on 4 threads a tool). It built the bank and the 1.1 top
from synthesis, ran the ECO on the routed top, and signed off all three levels
with the release bars:

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wcb_top_eco: 32 passed; not applicable: antenna, rebuilt

Each report says ``release: true``. The record check compared 22, 23 and 24
figures with ``runs/signoff.csv`` and found all equal. The bank's and the 1.1
top's rows there come from the record run of 050bd87, whose layouts the build
gave again (DEFs 3e6fb866fa2c and 4d44b06d24b3), and the ECO's from its record
run at 79bb30e (DEF 6b4ac465134d here too). No whole run with ``--record`` of
the bank and the 1.1 top was made at 79bb30e.

The own checks passed on both tops (``make checks`` and ``make eco-checks``).
``make handoff`` then wrote the bank's views of 1.1 and the top's from the
ECO: ``handoff_manifest`` read the report of ``wcb_top_eco`` for the top, all
41 required files were present, the manifest lists 40, and the 8 SDC
read-backs lay within 1 ps of sign-off (``compare_slack: PASS 8 figures within
1 ps of sign-off``). The handed-off netlist holds the ECO's cells.

CI (``.ci/run``) passed on a clean clone of 79bb30e in 999 s.
