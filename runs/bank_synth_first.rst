First synthesis of wcb_bank
===========================

The bank RTL as of commit f81751a was synthesized at the SS corner from the
LVT libraries, with the functional constraints of ``constraints/wcb_bank.sdc``
(``make bank-synth``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 18,517
   * - registers
     - 5,292
   * - cell area
     - 2,866 um2
   * - macro area (Liberty)
     - 1,147 um2 (5 x fakeregfile_64x64)
   * - estimated slack
     - +2 ps
   * - run time
     - 4 s at 4 threads

The plan estimated about 22,000 cells and 2,700 um2 for one partition. The
count comes out 16% lower and the area 6% higher, because every register of
the tag array, queue and drain path keeps its own cell and the logic between
them is shallow. Scan adds 0.073 um2 to each of the 5,292 flops, so the cell
area after scan is 3,252 um2 and the floorplan grows from it.

Cause and fix
-------------

The first run read the constraints without the RVT buffer library, so the
port driving cell (``BUFx4_ASAP7_75t_R``) matched nothing and the ports were
timed without a driver. It gave 18,309 cells and 4,001 um2. The RVT buffer and
sequential libraries are now read after the LVT ones, with every RVT cell
barred, so the driver and the clock-gate wrapper's ``ICGx1_ASAP7_75t_R``
resolve and no RVT cell is chosen. The figures above are from that run.

The RTL has moved since: at commit 737962c the bank gives 18,393 cells,
5,292 registers and 3,998 um2 with 16 ps of estimated slack.
