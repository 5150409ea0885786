Power of the routed block
=========================

The figures come from the database of commit 98573a9, the routed block after the threshold-swap ECO (:doc:`routed`). The inputs are its final netlist build/flow/6_final.v and the parasitics extracted from build/flow/6_final.odb (build/views/ledger_mlpb_TT.spef). The views' SPEF files of the three corners hold the same extraction, so every corner reads this one. scripts/power_ratio.sh ran on copies of both files, with a third corner added for the comparison below::

    POWER_CORNERS="TT FF SS" THREADS=4 scripts/power_ratio.sh build/flow/6_final.v build/views/ledger_mlpb_TT.spef

`make power-ratio` runs the same script at TT and FF, as the power-ratio own check of `make signoff`, and prints the same table. The testbench runs on the netlist without cell delays, and each run's activity is piped to one OpenSTA session per corner, which reads the SPEF and the kit's Liberty of that corner. OpenSTA's sequential group is reported as registers (the flip-flops with their clock pins) and its clock group as the clock network (clock buffers, balancing delay cells and clock gates).

Figures
-------

The SRAM views are typical only, so the macro power and every total that includes it are estimates.

.. list-table:: Power in mW
   :header-rows: 1

   * - Run
     - Corner
     - Clock network
     - Registers
     - Combinational
     - Standard cells
     - Macros (estimate)
     - Total (estimate)
   * - Full load (workload)
     - TT
     - 7.638
     - 7.900
     - 7.365
     - 22.904
     - 19.745
     - 42.649
   * - Half load
     - TT
     - 5.473
     - 4.612
     - 3.631
     - 13.716
     - 19.739
     - 33.455
   * - Idle
     - TT
     - 2.401
     - 0.942
     - 0.146
     - 3.489
     - 19.732
     - 23.221
   * - Full load (workload)
     - FF
     - 10.383
     - 10.273
     - 9.755
     - 30.409
     - 19.745
     - 50.154
   * - Half load
     - FF
     - 7.442
     - 5.974
     - 4.769
     - 18.185
     - 19.739
     - 37.924
   * - Idle
     - FF
     - 3.251
     - 1.181
     - 0.092
     - 4.524
     - 19.732
     - 24.256

The specification's limits are judged on standard-cell power at TT. From the same run::

    power: mW             clock  registers  combinational   cells  leakage  macros*  total*
    power: TT workload    7.638      7.900          7.365  22.904    0.159   19.745  42.649
    power: TT half_load   5.473      4.612          3.631  13.716    0.162   19.739  33.455
    power: TT idle        2.401      0.942          0.146   3.489    0.207   19.732  23.221
    POWER FAIL idle / workload 15.2%, limit 15%
    POWER PASS half_load / workload 59.9%, limit 60%

.. list-table::
   :header-rows: 1

   * - Ratio at TT
     - Measured
     - Limit
     - Result
   * - Idle against full load
     - 15.2% (3.489 of 22.904 mW)
     - 15%
     - missed
   * - Half load against full load
     - 59.9% (13.716 of 22.904 mW)
     - 60%
     - met

These are the figures that the own check reports, and the idle figures equal those in signoff/pending from the earlier run. Clock power is 69% of the idle figure.

Corner for the level above
--------------------------

The level above should budget the block at FF. The kit has three corners: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. Supply and heat for the 128 units are budgeted at the highest power the block can draw, and FF gives the highest standard-cell power in every run. Its full-load total of 50.2 mW (estimate) is the figure to budget. Its higher voltage raises switching and internal power by about a third over TT at full load. SS leaks seven to eight times as much as TT because of its temperature, but that does not make up for its lower voltage.

.. list-table:: Standard-cell power in mW, leakage in parentheses
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
   * - Full load
     - 19.837 (1.204)
     - 22.904 (0.159)
     - 30.409 (0.097)
   * - Half load
     - 12.318 (1.227)
     - 13.716 (0.162)
     - 18.185 (0.099)
   * - Idle
     - 4.188 (1.507)
     - 3.489 (0.207)
     - 4.524 (0.127)

No corner of the kit combines fast devices with a high temperature, so the FF figures carry leakage at 0 C. Leakage at a hot fast die is not covered, but at SS and 100 C it stays at 1.2 to 1.5 mW.

Activity windows
----------------

Each run prints its window, and the power is averaged over it. Workload and half load are measured from the first operand word sent to the last partial-sum write of the job, so reset, the table load over the register ring and the drain check after the job are left out. Idle is measured from 35 cycles after rst_n rises, when the reset synchronizers have released the core, and its run loads no table and starts no job.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles
     - Left out before the window
   * - Workload
     - 20,755 to 70,220
     - 49,465
     - reset to cycle 103, then 274 ring requests to cycle 20,748 (the 256 table words, the job's registers and START)
   * - Half load
     - 20,755 to 122,472
     - 101,717
     - the same as the workload
   * - Idle
     - 138 to 4,138
     - 4,000
     - reset to cycle 103 and the 35 cycles after it

The workload job has 8 passes at W = 256, which take 24.15 cycles per pass and unit of W (about 6,180 cycles a pass). Each pass is a down reduction of about 2,050 cycles, in which weight words arrive and no partials move, followed by a sweep of 4,128 cycles (86 column groups of 48 cycles) with 336 partial-sum reads and 336 writes per 1,000 cycles. The first 4,156 cycles of the window hold the load of the first weight tiles and the first down reduction, and the last pass writes BF16 results, so half as many words. Five whole pass periods in the middle of the job, from about the start of the second sweep to the start of the seventh (31,095 to 61,990 ns, 30,895 cycles), give 23.093 mW of standard-cell power at TT. That is 0.8% above the whole window, so the job's start and end barely move the figure. At that figure the idle ratio would be 15.1%.

Half load runs the same job with every stream at half the rate the lanes need. The sweeps keep their full rate, the down reductions stretch while the lanes wait for operands, and the job takes 2.06 times the workload's cycles. Idle power is steady, since the last 3,000 cycles of its window give the same 3.489 mW.

The cycle counts and port transfers were counted in an RTL simulation of the same three runs (trial script not kept), which printed the same windows as the netlist. The two shorter windows were measured with the same netlist, SPEF and report script at TT, each window given to scripts/power/ledger_power_top.sv as plusargs.

Macros
------

The four fakeram views give every macro the same 1.345 pJ on each clock edge and 128.9 uW of leakage, whatever its size and access rate. The macro clocks are not gated, so each macro draws 2.82 mW in every run (2.83 mW for the gradient buffer at full load), and the seven draw 19.7 mW. There is no FF view, so the FF rows carry the typical macro figure unchanged. For static IR drop the specification counts 3 mW for each 256x128 macro and 1.5 mW for each other macro, below the 2.82 mW of the views for the three smaller macros.

Run time and limits of the method
---------------------------------

The run with three corners took 1,486 s while other jobs ran on the machine (623 s for the workload, 787 s for half load and 72 s for idle), with the gate-level testbench already built. `make power-ratio-bad` then ran the script at TT and FF on the same netlist and SPEF, with the core clock constrained at 100 ps. It took 1,524 s, of which 305 s built the testbench with four threads, and the check failed as required::

    POWER FAIL idle / workload 62.9%, limit 15%
    POWER FAIL half_load / workload 82.3%, limit 60%

The figures have these limits:

* Activity comes from a simulation without cell delays, so glitch power is left out.
* 1,200 of 253,168 pins (0.5%) get no activity from the dump or a clock.
* Half load meets its limit by 0.1 point.
