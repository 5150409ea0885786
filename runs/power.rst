Power of the routed block
=========================

The figures come from the final netlist of commit e0ed4f8 (build/flow/6_final.v, the routed block after its threshold-swap ECO) and the parasitics extracted from build/flow/6_final.odb (build/views/ledger_mlpb.spef). That file holds the same extraction as the SPEF of each corner in the sign-off run of this database, from which it differs only in its date line, so both corners read it. They are the power-ratio own check of `make signoff`, which ran::

    scripts/power_ratio.sh build/flow/6_final.v build/views/ledger_mlpb.spef

The testbench runs on the netlist without cell delays, and each run's activity over its window is piped to one OpenSTA session per corner, which reads the SPEF and the kit's Liberty of that corner. OpenSTA's clock group is reported as the clock network (clock buffers, balancing delay cells and clock gates) and its sequential group as registers. The specification's ratios are taken on standard-cell power at TT.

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
     - 7.179
     - 7.978
     - 7.330
     - 22.487
     - 19.745
     - 42.232
   * - Half load
     - TT
     - 4.981
     - 4.651
     - 3.614
     - 13.245
     - 19.739
     - 32.984
   * - Idle
     - TT
     - 1.784
     - 0.943
     - 0.146
     - 2.872
     - 19.732
     - 22.605
   * - Full load (workload)
     - FF
     - 9.759
     - 10.369
     - 9.694
     - 29.823
     - 19.745
     - 49.568
   * - Half load
     - FF
     - 6.773
     - 6.022
     - 4.741
     - 17.535
     - 19.739
     - 37.274
   * - Idle
     - FF
     - 2.400
     - 1.182
     - 0.092
     - 3.674
     - 19.732
     - 23.406

Leakage is included in the groups and is 0.160, 0.163 and 0.207 mW at TT and 0.097 to 0.127 mW at FF. The ratios from the same log::

    power: mW             clock  registers  combinational   cells  leakage  macros*  total*
    power: TT workload    7.179      7.978          7.330  22.487    0.160   19.745  42.232
    power: TT half_load   4.981      4.651          3.614  13.245    0.163   19.739  32.984
    power: TT idle        1.784      0.943          0.146   2.872    0.207   19.732  22.605
    power: * estimate, from the typical-only SRAM views
    POWER PASS idle / workload 12.8%, limit 15%
    POWER PASS half_load / workload 58.9%, limit 60%

.. list-table::
   :header-rows: 1

   * - Ratio at TT
     - Measured
     - Limit
     - Result
   * - Idle against full load
     - 12.8% (2.872 of 22.487 mW)
     - 15%
     - met
   * - Half load against full load
     - 58.9% (13.245 of 22.487 mW)
     - 60%
     - met

The clock network is 62% of the idle figure. Against the routed block of commit fef59fe, full-load standard-cell power at TT rose from 22.453 to 22.487 mW, with combinational power up from 7.287 to 7.330 mW and the clock network and registers slightly down, and both ratios are unchanged at 12.8% and 58.9%. Commit 98573a9 had missed the idle limit at 15.2% by the same method, with 2.401 mW in the clock network at idle. The sign-off command's own power check on the workload window of this netlist reports 7.179 mW for the clock network, 7.993 mW for registers and 7.330 mW combinational at TT. Its total of 58.8 mW (estimate) is higher, because its macro figure adds the per-macro powers of the sign-off limits to those of the views.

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

The workload job has 8 passes at W = 256 and runs at 24.15 cycles per pass and unit of W. Every pass is a down reduction of about 2,050 cycles, in which weight words arrive and no partials move, followed by a sweep of 4,128 cycles with 336 partial-sum reads and 336 writes per 1,000 cycles. The window holds the whole job, so it averages these phases in the proportion that every job at this width repeats. Only the first 4,156 cycles (the first weight tiles and down reduction) and the last pass, which writes BF16 and so half as many words, differ from the steady pattern. On the netlist of 98573a9, five whole pass periods in the middle of the job gave 0.8% more standard-cell power than the whole window. That check was not repeated on this netlist.

Half load runs the same job with every stream at half the rate the lanes need. The sweeps keep their full rate, the down reductions stretch while the lanes wait for operands, and the job takes 2.06 times the workload's cycles. The window again covers the whole job, so the ratio compares the same work done at the two rates.

Idle has both clocks running, resets released and no valid operand or ring traffic, which is the state of a unit waiting for its next job. Its window starts once the core has left reset, so none of the reset activity is counted. On 98573a9 the last 3,000 cycles of this window gave the same power as the whole, and this was not repeated either.

The cycle counts within the windows come from an RTL simulation of the three runs, which printed the same windows as these netlist runs. Between 98573a9 and fef59fe the RTL changed only for its assertions, and between fef59fe and e0ed4f8 the RTL, the testbench and the power scripts did not change.

Macros
------

The four fakeram views give every macro the same energy on each clock edge and the same leakage, whatever its size and access rate. The macro clocks are not gated, so each macro draws 2.82 mW in every run (2.83 mW for the gradient buffer at full load), and the seven draw 19.7 mW, all of it an estimate. There is no FF view, so the FF rows carry the typical macro figure unchanged.

Corner for the level above
--------------------------

The level above should budget the block at FF, which gives the highest standard-cell power in every run. Its full-load total of 49.6 mW (estimate) is the figure to budget, with 29.8 mW of it in standard cells, about a third above TT because of the higher supply. The FF corner is at 0 C, so its leakage (0.097 mW at full load) does not cover a hot fast die. The own check measures TT and FF only, and SS was not run on this netlist.

Run time and limits of the method
---------------------------------

The check built the gate-level testbench in 232 s and took 339 s for the workload, 432 s for half load and 60 s for idle. The figures have these limits:

* Activity comes from a simulation without cell delays, so glitch power is left out.
* 1,200 of 238,846 pins (0.5%) get no activity from the dump or a clock.
* Half load meets its limit by 1.1 points.
