Revision 1.1: the ECO of the job counters
=========================================

Revision 1.1 is made as a functional ECO on the final database of release 1.0 (build/flow/6_final.odb, SHA-256 dc4a3ffd, the database that the release was signed off on). make rebuilt that database from the frozen scripts with ``make views THREADS=8`` on commit 3037f0d in an empty build folder, and it came out byte-identical to the recorded one. The ECO's stages are flow/eco_patch.tcl, flow/eco_scan.tcl, flow/eco_clock.tcl, flow/eco_place.tcl, flow/eco_route.tcl and flow/eco_finish.tcl, run by flow/eco.mk in build/eco/flow. ``make eco-place THREADS=2`` on commit cf11915 ran the four stages through placement in 18 minutes, with the patched synthesis up to date (patch 8 min, scan under 1, clock 3, placement 6), and the figures below are those of that run. This record covers the stages through placement. The ECO has not been routed, and revision 1.1 is not signed off.

Route method
------------

Two earlier attempts at an incremental detailed route of the released block reworked every net (685,140 and 748,301 violations, runs/routed.rst). Both ran extract_parasitics in the session before detailed_route. A trial on a copy of the rebuilt 6_route.odb showed that extract_parasitics rewrites the stored wire of every net: after it, 66,598 of 66,598 wires differed from the database, with 570,814 wire entries in place of 3,076,536. On the flow's small asap7 example (441 nets, built in a scratch folder), the unchanged routed database gave 4 violations in the router's first pass and then none, and kept its wire length (758 um) and vias (2,982). After extraction in the session the first pass gave 5,699 violations, 51 nets were reported as pins not visited, and the router stopped with ``[ERROR DRT-0206] checkConnectivity error``. The same happened when the extracted database was written and read again, and not when the wires were copied back from the database before extraction. About 13 violations per net, over the block's 66,600 nets, fits the two recorded counts.

Other behaviour of OpenROAD 26Q2 seen in the trial: the guides stay in the database after detailed routing, and global_route on a routed database routes only the nets without a wire. detailed_route has no ECO mode and no option to limit its area. It reports 0 violations while it leaves nets without guides unrouted, so flow/eco_route.tcl counts unrouted nets itself.

The trial on the block placed 12 BUFx2 on 5 ring-side nets in the east band with every other cell locked, kept the release's wires on 66,593 nets and routed 17. Pin access took 2 min 52 s and track assignment 12 s. The first pass of the router stood at 1,959 violations at 80% after 26 minutes, against 20,910 after the first pass of the full route of the same night, and memory followed the full route's profile to 26.6 GB. The kernel then stopped the process for lack of memory, since a sign-off run and other sessions were using the rest of the machine's 47 GB, so the trial did not finish. flow/eco_route.tcl therefore routes the changed nets alone, with every other net keeping its release wire (and copies a wire back from the release database if a kept net's wire differs), and ECO_ROUTE_ALL=1 removes every wire and routes the whole block. Neither has finished on this block, and each needs the machine to itself.

Patch
-----

flow/eco_patch.tcl (with flow/eco_patch.py) reads both synthesized netlists, release and patched, cuts every register, and proves each register input, clock-gate enable, macro input and output of the two in Yosys, with registers matched by name. Each new register and each changed input gets its cone from the patched netlist, traced back to input ports (after the port buffer), register outputs, macro outputs and named nets proven equal, with the new cells named ``eco_*`` and the registers and gates named as in the patched netlist. The changed inputs are moved to the new cones, and the cells left without a load are removed, repeatedly, from the nets that lost a load only.

.. code-block:: text

   plan: 20274 points compared, 20225 proven, 32 register, gate, macro or port inputs changed, 0 registers reclocked
   plan: 1136 cone cells, 5355 named nets reused, 17 named nets changed
   cells added 1398 (258 flip-flops, 4 clock gates, 1136 logic), cells removed 144

The 32 changed inputs are the D inputs of ``u_ring.ring_out_data[31:0]``, whose read multiplexer gains 0x107, 0x108 and REVISION. The 144 removed cells are 143 cells of the old read multiplexer and one repair buffer, and no hold buffer is among them. The four new clock gates are ICGx1_ASAP7_75t_L, since the release's tree holds every gate at LVT. Before the database is written, the script writes it as Verilog and proves it against the patched synthesized netlist, with scan_en held at 0:

.. code-block:: text

   check: 14852 register inputs, clock-gate enables, macro inputs and outputs compared, 14407 of 14407 points proven
   LOGIC PASS

With ECO_PATCH_WRONG=1 the script connects one cone input to a wrong net on purpose. The check then proved 14,405 of 14,407 points, named ``d:u_ring_core.job_counting_reg`` and ``d:u_ring_core.job_cycles[0]_reg`` as not proven, printed LOGIC FAIL and wrote no database. The sign-off command's equiv group has not been run on the ECO.

Scan
----

flow/eco_scan.tcl swaps the 258 new flip-flops to scan flip-flops of the same drive and threshold flavour and stitches them in name order after the chain register nearest the ring node, walking on while the next register lies within 20 um:

.. code-block:: text

   scan: 194 new clk flops join chain 14 after u_ring_core.table_write_data[16]_reg (95 of 859), 1.4 um from the ring node at (215.1, 15.0)
   scan: 64 new ring_clk flops join chain 15 after u_ring.out_base[0]_reg (215 of 215), 4.9 um from the ring node at (230.9, 17.3)

Chain 14 now holds 1,053 flip-flops and chain 15 holds 279. The others keep 869 or their release length, so a shift of chain 14 takes 184 cycles more than that of the other clk chains. scripts/scan_flush.sh passed through all 16 chains of the netlist written from 7_2_scan.odb (SCAN PASS on 16 chains, 44 s in Icarus).

Clock
-----

flow/eco_clock.tcl gives the new clock gates and flip-flops a subtree of their own, placed in the east band with every existing cell locked: leaves of at most eight registers within 10 um, the ring node's own leaf cells (BUFx12 on clk, BUFx8 on ring_clk), a BUFx12 trunk per gate, one BUFx4 feed per clock and BUFx4 delays to the mean SS arrival of the existing ring-node registers. The core feed hangs on ``clknet_3_5__leaf_clk`` (driven by clkbuf_3_5__f_clk), the branch of u_ring_core's gates, and the ring feed on ``clknet_0_ring_clk``. Of about 80 clock nets of the ring node only these two drivers gained load, at TT with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Driver
     - Load before (fF)
     - Load after (fF)
     - Slew before (ps)
     - Slew after (ps)
   * - clkbuf_3_5__f_clk
     - 52.38
     - 53.58
     - 62.8
     - 65.9
   * - clkbuf_0_ring_clk
     - 4.36
     - 6.41
     - 9.9
     - 11.4
   * - every existing leaf, trunk and port
     - unchanged
     - unchanged
     - unchanged
     - unchanged

The full table is build/eco/flow/reports/eco_clock_leaves.txt. The branch driver's slew reads 62.8 ps already in the release under this estimate, above the 60 ps limit on clock pins. The release's sign-off run gave 40.3 ps as the worst clock-pin slew with extracted parasitics, so this figure needs the ECO's own extraction. Existing register arrivals at SS moved by at most 1.48 ps on clk (mean 409.2 to 410.5 ps) and 1.88 ps on ring_clk (113.4 to 115.2 ps). The new clk gates arrive at 402.2 to 420.7 ps against 409.2 ps. The ring-side gate of the published copy arrives at 164.3 ps against 113.4 ps, 51 ps late, because the gate and its trunk are one stage deeper than the release's leaves even at the root buffer. On the 10 ns ring clock this costs hold margin on the paths into the copy only. 62 clock cells were added, 8 of them delay buffers.

Placement and repair
--------------------

flow/eco_place.tcl locks every placed cell, seeds the 1,136 new logic cells by connectivity and legalizes them with detailed_placement. Fill is removed before the legalizer runs and put back under its own name where no new cell landed. 21 BUFx2 isolate release nets where more than one new pin, or a register pin, taps them. repair_design works on new nets only, setup repair holds the release cells, and hold repair inserts buffers only, over SS, TT and FF with a 5 ps margin. A last pass may swap the threshold of a release cell, with the same outline, on a path through new logic that still fails, and it made no swap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - new logic cells placed
     - 1,136
   * - buffers at release nets
     - 21
   * - cells added by repair
     - 9 (8 slew buffers on 3 nets, 1 hold buffer)
   * - release cells moved or changed in outline
     - 0
   * - fill cells removed
     - 7,651 (names in reports/eco_place_frozen.txt)
   * - SLVT share
     - 15.22% of 68,198 cells (14.72% in release 1.0)
   * - east band density (scripts/check_floorplan.tcl)
     - 44.2% before, 56.2% after, against 65%

Timing on 7_4_place.odb, with placement parasitics and propagated clocks, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Mode, corner
     - Setup
     - Hold
     - Failing endpoints
     - Setup through new cells
     - Hold through new cells
   * - func SS
     - -51.6
     - +17.8
     - 39 setup (all corners)
     - +165.2
     - +26.1
   * - func TT
     - +152.3
     - +10.5
     -
     - +368.9
     - +14.4
   * - func FF
     - +198.5
     - -0.8
     - 1 hold (all corners)
     - +481.7
     - +7.2
   * - shift FF
     - +887.6
     - -6.2
     - 48 hold
     - +887.6
     - +7.2

The shift figures come from the placement run before the last, which differed by the 8 slew buffers. The worst setup path at SS is rst_n into ``u_core_reset.u_sync.first_stage_reg`` under its maximum delay, and the hold misses at FF lie off the new logic too. The release database was not timed with the same estimate, so how much of each miss the release carries under placement parasitics is not measured. The release's figures with extracted parasitics are +23.7 ps setup at SS and +1.1 ps hold at FF. The worst clock-pin slew is 41.1 ps at TT, and 12.3 ps on a new register. Two slew misses remain: the new net at ``eco_tap10520/A`` reads 463.8 ps against 320 ps, and ``u_ingress.gen_stream[3].u_fifo.gen_entry[0].value[102]_reg/SI`` reads 327.2 ps.

What is open
------------

- The route of the ECO, its fill and GDS (flow/eco_route.tcl, flow/eco_finish.tcl), the views of revision 1.1 and the sign-off run of signoff/ledger_mlpb-rev11.toml have not been run. flow/eco_finish.tcl was tested on a copy of the release's routed database, where it made the release's 6 threshold swaps with the same figures and wrote a 6_final.odb byte-identical to the release's.
- The slew miss on the new net at eco_tap10520/A, the 51 ps late ring-side copy and the slew of the clk branch driver.
- The [frozen] except list of signoff/ledger_mlpb-rev11.toml names the 144 removed cells of reports/eco_patch_cells.txt and every fill cell (``FILLER_*``), taken from this build. The frozen check has not judged it.
- Every figure above rests on placement parasitics, and those through an SRAM on the typical-only SRAM views, so they are estimates.
