First placement at LANES = 3
============================

Commit ac4350e, `make place` with six threads. The core is 239.76 x 119.88 um (die 241.92 x 122.04 um) from 8,224.8 um2 of cells and 7,032.4 um2 of macros at 53%. The down-weight pair stands in the north-west corner mirrored (MY) and the gate/up pair in the north-east corner, the pre-activation, sigmoid-table and gradient macros in the north strip, and the three lanes over a strip of partial-sum logic along the south edge.

.. image:: placement.png
   :width: 800

Region densities and the floorplan targets, from scripts/check_floorplan.tcl on build/flow/4_place.odb::

    PASS  utilization at floorplan           52.9%, planned 53% within one point
    PASS  density west band                  47.1% of 1703 um2 of rows, limit 65%
    PASS  density down weights               39.2% of 938 um2 of rows, limit 65%
    PASS  density lanes                      47.6% of 6978 um2 of rows, limit 65%
    PASS  density north strip                47.9% of 7673 um2 of rows, limit 65%
    PASS  density gate and up weights        41.4% of 938 um2 of rows, limit 65%
    PASS  density east band                  41.5% of 1704 um2 of rows, limit 65%
    PASS  scan chains complete               2 clocks, 13240 of 13240 scan flops in sound chains

Timing with ideal clocks and placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - 4_1_global_place
     - func
     - +27.5
     - 0
     - +0.4
   * - 4_1_global_place
     - shift
     - +479.1
     - 0
     - +0.4
   * - 4_place
     - func
     - +25.2
     - 0
     - +0.3
   * - 4_place
     - shift
     - +488.0
     - 0
     - +0.3

The worst func path runs from the pre-activation buffer's word count through the ingress pop logic to the staging FIFO's head register (u_preact_buffer.out_count[2]_reg to u_ingress.stream_data[509]_reg, 916.3 ps of arrival against 941.6 ps required). It fans out to all 128 head bits through a 40-load buffer, so it is the first path to watch once the clock tree adds skew.

After placement there are 57,417 cells with 2,232 buffers, 17.8% of them SLVT, and no slew, capacitance or fanout violation. The scan chains are 14 of 869 flops and one of 859 on clk and one of 215 on ring_clk. Each has an odd length, so each inverts, which build/flow/scan_chains.txt records for the scan flush simulation. The power grid passes check_power_grid on VDD and VSS, but its via pitches have not been seen by DRC and IR drop was not run at this stage.
