Revision 1.1: the ECO of the job counters
=========================================

Revision 1.1 is made as a functional ECO on the final database of release 1.0 (build/flow/6_final.odb, SHA-256 dc4a3ffd, the database that the release was signed off on). make rebuilt that database from the frozen scripts with ``make finish THREADS=8`` on commit 59f5825 in an empty build folder on a new machine, and it came out byte-identical to the recorded one again (1_synth.v ac706e06 as well). The ECO's stages are flow/eco_patch.tcl, flow/eco_scan.tcl, flow/eco_clock.tcl, flow/eco_place.tcl, flow/eco_route.tcl, the repair round (flow/eco_rename.tcl, flow/eco_repair.tcl and flow/eco_repair_route.sh) and flow/eco_finish.tcl, run by flow/eco.mk in build/eco/flow. The patch is that of the mended revision (eco/rtl.patch of 94907a2, which also mends four port faults, runs/function.rst). ``make eco-place THREADS=8`` on commit a87359c ran the four stages through placement in 14 minutes (patch 7, scan under 1, clock 2, placement 4), and the figures below are those of that run.

Route method
------------

Two earlier attempts at an incremental detailed route of the released block reworked every net (685,140 and 748,301 violations, runs/routed.rst). Both ran extract_parasitics in the session before detailed_route. A trial on a copy of the rebuilt 6_route.odb showed that extract_parasitics rewrites the stored wire of every net: after it, 66,598 of 66,598 wires differed from the database, with 570,814 wire entries in place of 3,076,536. On the flow's small asap7 example (441 nets, built in a scratch folder), the unchanged routed database gave 4 violations in the router's first pass and then none, and kept its wire length (758 um) and vias (2,982). After extraction in the session the first pass gave 5,699 violations, 51 nets were reported as pins not visited, and the router stopped with ``[ERROR DRT-0206] checkConnectivity error``. The same happened when the extracted database was written and read again, and not when the wires were copied back from the database before extraction. About 13 violations per net, over the block's 66,600 nets, fits the two recorded counts.

Other behaviour of OpenROAD 26Q2 seen in the trial: the guides stay in the database after detailed routing, and global_route on a routed database routes only the nets without a wire. detailed_route has no ECO mode and no option to limit its area. It reports 0 violations while it leaves nets without guides unrouted, so flow/eco_route.tcl counts unrouted nets itself.

The trial on the block placed 12 BUFx2 on 5 ring-side nets in the east band with every other cell locked, kept the release's wires on 66,593 nets and routed 17. Pin access took 2 min 52 s and track assignment 12 s. The first pass of the router stood at 1,959 violations at 80% after 26 minutes, against 20,910 after the first pass of the full route of the same night, and memory followed the full route's profile to 26.6 GB. The kernel then stopped the process for lack of memory, since a sign-off run and other sessions were using the rest of the machine's 47 GB, so the trial did not finish. flow/eco_route.tcl was then written to route the changed nets alone, with every other net keeping its release wire (and a wire copied back from the release database if a kept net's wire differs).

That method ran on the mended revision on commit a87359c with the machine to itself (``make eco-route THREADS=8``). Global routing of the 1,967 changed nets saw none of the 66,102 kept wires (2.3% usage on M2 to M4), and the router's first pass reached 5,752 violations at 80% and stopped after 23 minutes at 26.6 GB::

   [ERROR DRT-1231] Pin u_ingress.gen_stream\[1\].u_fifo.gen_entry\[1\].value\[102\]_reg/SE does not have access point

The pin belongs to a release flop whose own net is not routed again. flow/eco_route.tcl now removes every wire and routes the whole block again from the ECO's placement, as flow/global_route.tcl and flow/route.tcl route the release, and the kept-wire method stays in the script behind ECO_ROUTE_KEEP=1, outside the build and CI, as run on commit a87359c. [frozen] keeps ports, pins, outline and placement, not wires, so a complete route is within it.

Patch
-----

flow/eco_patch.tcl (with flow/eco_patch.py) reads both synthesized netlists, release and patched, cuts every register, and proves each register input, clock-gate enable, macro input and output of the two in Yosys, with registers matched by name. Each new register and each changed input gets its cone from the patched netlist, traced back to input ports (after the port buffer), register outputs, macro outputs and named nets proven equal, with the new cells named ``eco_*`` and the registers and gates named as in the patched netlist. The changed inputs are moved to the new cones, and the cells left without a load are removed, repeatedly, from the nets that lost a load only.

.. code-block:: text

   plan: 20274 points compared, 20216 proven, 40 register, gate, macro or port inputs changed, 0 registers reclocked
   plan: 1267 cone cells, 5354 named nets reused, 18 named nets changed
   patch: cells added 1529 (258 flip-flops, 4 clock gates, 1267 logic), cells removed 212

The 40 changed inputs are the D inputs of ``u_ring.ring_out_data[31:0]``, whose read multiplexer gains 0x107, 0x108 and REVISION and masks STATUS and both counts in a core reset, the D inputs of ``u_ring_core.start_accept`` and ``start_refused`` (the width limit), and the five bits of ``u_psum.outstanding`` and the enable of ``u_psum.u_response_gate`` (the stray response). The 212 removed cells are the cells of the replaced cones left without a load, and flow/frozen_except.py lists them in the [frozen] exceptions. The four new clock gates are ICGx1_ASAP7_75t_L, since the release's tree holds every gate at LVT. Before the database is written, the script writes it as Verilog and proves it against the patched synthesized netlist, with scan_en held at 0:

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

Chain 14 now holds 1,053 flip-flops and chain 15 holds 279. The others keep 869 or their release length, so a shift of chain 14 takes 184 cycles more than that of the other clk chains. scripts/scan_flush.sh passed through all 16 chains of the netlist written from 7_2_scan.odb of the unmended patch (SCAN PASS on 16 chains, 44 s in Icarus), and the mended patch stitches the same flops in the same places.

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

The full table is build/eco/flow/reports/eco_clock_leaves.txt. The branch driver's slew reads 62.8 ps already in the release under this estimate, above the 60 ps limit on clock pins. The release's sign-off run gave 40.3 ps as the worst clock-pin slew with extracted parasitics, so this figure needs the ECO's own extraction. Existing register arrivals at SS moved by at most 1.36 ps on clk (mean 409.2 to 410.5 ps) and 3.91 ps on ring_clk (113.4 to 117.2 ps). The new clk gates arrive at 393.3 to 417.6 ps against 409.2 ps. The ring-side gate of the published copy arrives at 170.4 ps against 113.4 ps, 57 ps late, because the gate and its trunk are one stage deeper than the release's leaves even at the root buffer. On the 10 ns ring clock this costs hold margin on the paths into the copy only. 69 clock cells were added, 7 of them delay buffers, and the worst new clock net reads 32.1 ps of slew at TT.

Placement and repair
--------------------

flow/eco_place.tcl locks every placed cell, seeds the 1,267 new logic cells by connectivity and legalizes them with detailed_placement. Fill is removed before the legalizer runs and put back under its own name where no new cell landed. 42 BUFx2 isolate release nets where more than one new pin, or a register pin, taps them. Each stands at the release net's driver, so the release net gains a short stub and the wire to the new loads is a new net. Placed at its loads, as in the first placement, one of them left its release net at 464 ps of slew, which repair may not touch. repair_design works on new nets only, with a slew margin of 20% as at the release's global route, and it may buffer in front of the new clock gates' enables, which are held only after it. Setup repair holds the release cells, and hold repair inserts buffers only, over SS, TT and FF with a 5 ps margin. A last pass may swap the threshold of a release cell, with the same outline, on a path through new logic that still fails, and it made no swap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - new logic cells placed
     - 1,267
   * - buffers at release nets
     - 42
   * - cells added by repair
     - 43
   * - release cells moved or changed in outline
     - 0
   * - fill cells removed
     - 8,399 (names in reports/eco_place_frozen.txt)
   * - SLVT share
     - 15.02% of 68,323 cells (14.72% in release 1.0)
   * - east band density (scripts/check_floorplan.tcl)
     - 44.2% before, 56.9% after, against 65%

Timing on 7_4_place.odb, with placement parasitics and propagated clocks, in ps, beside the release's 6_final.odb timed the same way (same libraries, estimate and SDC, in a scratch session):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Setup through new cells
     - Hold through new cells
     - Release setup
     - Release hold
   * - func SS
     - -37.5
     - +17.8
     - +55.0
     - +23.3
     - -36.1
     - -5.6
   * - func TT
     - +152.4
     - +10.5
     - +303.9
     - +14.3
     - +138.1
     - -9.0
   * - func FF
     - +198.5
     - -0.8
     - +444.8
     - +5.2
     - +184.0
     - -14.9
   * - shift FF
     - +879.3
     - -6.3
     - +879.3
     - +5.2
     - +908.5
     - -16.6

Every miss lies off the new logic, and the release database, which signs off with +23.7 ps of setup at SS and +1.1 ps of hold at FF on extracted parasitics, misses by as much or more under this estimate, so the misses are the estimate's. The worst setup path of the release under the estimate runs from ``u_deriv_feeder.preact_issued[1]_reg`` to ``u_ingress.stream_data[405]_reg``. The worst clock-pin slew is 41.1 ps at TT, and 12.4 ps on a new register. One slew miss remains under the estimate, ``u_ingress.gen_stream[3].u_fifo.gen_entry[0].value[102]_reg/SI`` at 327.2 ps, on the release's net net4564 from its input buffer, which the ECO does not change and which the release's sign-off run passed.

Route and finish
----------------

``make eco-route THREADS=12`` on commit 1e5fa8c routed the whole ECO database in 66 minutes of detailed routing, peak 29.4 GB. Global routing ended without overflow (22.5% usage against 21.6% in the release) and the router went from 15,481 violations after its first pass to none:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.1
     - Release 1.0
   * - nets routed
     - 68,245
     - 66,598
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - wire length
     - 449,550 um
     - 432,694 um
   * - vias
     - 713,872
     - 686,938

``make eco-finish THREADS=12`` then timed the routed block at SS, TT and FF with the route stage's SPEF and made threshold swaps only, which keep every outline and wire. The placement stage's dont_touch marks are stored in the database and stopped the first run at its first swap (``ODB-0368 Attempt to change master of dont_touch instance``), so the stage now clears them first. It swapped 320 cells, and hold at FF stayed short:

.. code-block:: text

   eco_finish: before, slow setup 31.6 ps, hold -16.3 ps
   eco_finish: before, fast setup 189.2 ps, hold -21.1 ps
   eco_finish: hold round 4, 84 failing paths, 0 cells swapped
   eco_finish: after, slow setup 31.6 ps, hold 3.5 ps
   eco_finish: after, typical setup 142.3 ps, hold 6.2 ps
   eco_finish: after, fast setup 189.2 ps, hold -11.3 ps

The worst hold path at FF is a scan path inside the ingress FIFOs, ``u_ingress.gen_stream[3].u_fifo.gen_entry[1].value[31]_reg`` to ``gen_stream[1]...value[27]_reg/SI``, whose capture clock arrives 92 ps after its launch clock and whose four release hold buffers no longer cover the skew once the block is routed again. Threshold swaps have no more room on these paths. Hold buffers need another route, which this run did not make.

The route stage's SPEF also gives a reader 1,001 warnings of the kind ``STA-1652 ... pin eco_clock_leaf_10:57 not found``: flow/eco_clock.tcl names each new clock net like the buffer that drives it (eco_clock_leaf_N, eco_clock_trunk_N, eco_clock_feed_clk), and insert_buffer gave some eco_tap nets the name of a buffer, so a SPEF node of such a net is read as a pin of that instance and its parasitics are partly lost. About 90 new nets are affected, none of the release's. The figures of this stage, and of the views, take those nets lighter than they are.

Repair round
------------

The complete route left three kinds of miss on release logic: hold at FF, the clock of two port registers, and the slew of nine pins. Each traces back to the route. Timed with the views' SPEF in scratch sessions, the release database and the routed ECO show the same clock gates at the same arrival (``u_ingress.gen_stream[3].u_fifo.gen_entry[0].u_gate.u_cell/CLK`` at 116.1 and 117.3 ps at FF), while the leaves below them arrive later in the ECO: the capture clock of the worst hold path, ``gen_stream[1]...gen_entry[1].value[27]_reg/CLK``, at 287.3 ps against 256.9 ps at FF, and ``gen_stream[3]...gen_entry[0].value[102]_reg/CLK``, the first register of scan chain 9 behind scan_in[9], at 458.8 ps against 438.4 ps at SS. The slew miss is the net ``u_ingress.gen_stream[0].u_fifo.push_data[24]``, whose INVx1 (already SLVT) drives eight loads and 29.9 fF.

The stage eco-repair, between eco-route and eco-finish, makes the round on the routed database in three scripts:

- flow/eco_rename.tcl gives the 104 nets that the clock and placement stages named like an instance a suffix, writes the database, and extracts the SPEF again, so that the round and every later stage time those nets whole (before, a reader dropped their nodes with STA-1652). flow/eco_finish.tcl now stops on any such net instead of renaming it.
- flow/eco_repair.tcl times SS, TT and FF with that SPEF. The registers on timed port paths (628, mean clk arrival at SS 374.9 ps, from the SDC's own helper) that sit more than 44 ps after the mean get the delay buffers between their clock gate and their leaf swapped to the next faster threshold, from the gate down. Loads above 296 ps of slew share a new BUFx4 at their middle. Hold is taken to 3 ps at every corner, first by threshold swaps on the failing paths (as flow/eco_finish.tcl, with 25 ps of setup kept on the cell's pins), then by a BUFx2 (RVT) in front of each endpoint that still misses while its setup keeps 60 ps. The new cells are legalized with every other cell locked, fill is taken out under them only, and no cell that stood may move.
- flow/eco_repair_route.sh runs flow/eco_repair_route.tcl, which routes the round's changes and extracts the SPEF for eco-finish. Where the router stops on a pin without an access point (DRT-1231), the script lists the pin and routes the nets of its cell as well, up to six attempts. By default the detailed router routes every net again, clock nets included, along the guides that eco-route's global route left in the database, and only the round's own nets are global-routed anew (below, Route along the stored guides).

``make eco-repair THREADS=8`` with the scripts of commit c507232 ran the rename and the repair (1 and 8 minutes):

.. code-block:: text

   before, fast setup 189.0 ps, hold -21.1 ps
   late port register u_ingress.gen_stream[3].u_fifo.gen_entry[0].value[102]_reg: 55.8 ps to 43.8 ps after the mean
   clock swap clock_delay5070 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
   clock swap clock_delay4882 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
   slew: u_ingress.gen_stream[0].u_fifo.push_data[24], 8 loads over 296.0 ps take a buffer
   slew: _40701_, 2 loads over 296.0 ps take a buffer
   hold round 1: 123 endpoints under 3.0 ps, 123 buffers
   hold round 2: 9 endpoints under 3.0 ps, 9 buffers
   after, fast setup 189.0 ps, hold 3.0 ps (new nets without wires)
   new cells 134 (2 slew, 132 hold), clock swaps 2, hold swaps 379, fill cells taken out 384, nets to route 259

The 379 hold swaps move 238 scan flip-flops, 127 port input buffers and 14 other cells from LVT to RVT or from SLVT to LVT. The register u_core_reset.u_sync.first_stage_reg also reads 63.1 ps after the mean in this count; it is a reset synchronizer's first stage, with no delay buffer above it, and the sign-off command does not count it among the port registers.

Two route methods were tried first and are outside the build. With the repair's 259 nets routed and every other net keeping its wire and its stored guides, the router reworked the whole block, stood at 3,120 violations after its first pass and 2,584 after its second (53 minutes at 8 threads), and then stopped with ``[ERROR DRT-1231] Pin u_psum.u_prefetch_fifo.gen_entry\[0\].value\[92\]_reg/D does not have access point``, a flop that the round did not touch. With the guides cleared on every kept net, and the 214 nets whose M1 or M2 wires cross a new cell routed as well (flow/eco_repair_blocked.py), track assignment covered those 473 nets only, but the first pass still reached 3,521 violations at 80% in 25 minutes. That method stays in flow/eco_repair_route.tcl behind ECO_REPAIR_ROUTE_KEEP=1.

The third method routes every signal net again while the 2,567 clock nets keep their wires and have their guides cleared, so that no clock arrival moves (now ECO_REPAIR_ROUTE_CLOCKS_KEEP=1). Run by hand with the scripts of commit c507232 at 12 threads (``OPENROAD=openroad THREADS=12 flow/eco_repair_route.sh``), it global-routed the 65,828 signal nets without overflow (20.4% usage) and went through its first passes more slowly than the complete route of eco-route, which also routed the clock nets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Router violations after pass
     - Signal nets, clock wires kept
     - Complete route (eco-route)
   * - 0
     - 30,009 (25.5 min)
     - 22,733 (17.5 min)
   * - 1
     - 4,952
     - 2,844
   * - 2
     - 4,063
     - 1,813
   * - 3
     - 2,485
     - 42
   * - 4
     - 2,456 at 70%, stopped
     - 0 after later passes

The passes took 25.5, 34.2, 24.1 and 12.9 minutes, peak 29.1 GB. With the count flat from the third pass on, the run was stopped at 70% of the fifth pass, 1 h 52 min in, and no database of it was kept. With this stage's settings the router writes its marker file only at the end or every tenth pass, so the kind and place of the violations were not read. The complete route converged from a fresh start in which the clock nets were routed along with the rest, which points at the kept clock wires; that is an inference, not a reading. So three methods of routing the round failed. The two that followed both converged; the second is the stage's default.

Complete route of the round
---------------------------

The fourth method routes every net again from a new global route of the whole block, as eco-route does (now ECO_REPAIR_ROUTE_FRESH=1). ``make eco-repair THREADS=12`` on commit b10b768 gave the same rename and repair figures as above, and its router went through 22,545, 2,897, 1,934, 34, 3, 3 and 0 violations in about 70 minutes, with 0 nets unrouted and 0 antenna nets. ``make eco-finish THREADS=12`` then read hold at FF far below the round's own figure:

.. code-block:: text

   eco_finish: before, slow setup 15.1 ps, hold -2.8 ps
   eco_finish: before, typical setup 141.7 ps, hold -12.2 ps
   eco_finish: before, fast setup 188.8 ps, hold -25.5 ps
   eco_finish: hold round 6, 237 failing paths, 17 cells swapped
   eco_finish: after, fast setup 188.8 ps, hold -27.8 ps

Timed at FF in scratch sessions with each database's own SPEF, every clock pin's arrival and the wire delay from its driver were compared between the release (6_final.odb), eco-route (7_5_rename.odb) and this route. The worst path ran from ``u_preact_buffer.u_sram.read_pending_reg`` to the scan input of ``u_ingress.stream_data[444]_reg``, whose capture clock arrived at 364.3 ps, against 336.1 ps after eco-route and 325.9 ps in the release. The difference lies on two clock nets. On the leaf net ``clknet_3_3__leaf_clk`` of the clk tree (11 loads: the clock gates of ingress FIFO streams 1 and 3, the ingress port gate and an SRAM clock delay buffer) the wire delay to the far clock gates was about 60 ps, against 46 ps after eco-route and 36 ps in the release: the new global route had put 136 of its 140 um on M4 and M5, where eco-route had 71 of 139 um on M6 and M7 and the release 105 um in all. On ``clknet_0_u_ingress.gen_stream[3].u_fifo.head_clk``, below that stream's head gate, the wire delay to its 16 loads rose by 10 to 12 ps against both. The round's buffers and swaps had been sized on eco-route's clock wires, so a route that moves them cannot keep its margins.

eco-finish also made things worse here: six rounds of hold swaps took the worst hold at FF from -25.5 to -27.8 ps, because the swap loop also moved capturing registers to a slower threshold, and a slower scan flip-flop needs more hold time (SDFHx1 at FF: 7.2 ps at LVT, 9.8 ps at RVT). flow/eco_finish.tcl now keeps a hold swap only if the hold slack of the path's endpoint rises, and takes the others back.

Route along the stored guides
-----------------------------

The detailed router follows the guides stored with each net, and the database of the round still holds eco-route's guides for 68,069 nets. flow/eco_repair_route.tcl therefore now, by default, clears the guides of the round's own nets (and of any net without one, 435 in all, of which global_route routed the 259 with more than one pin), global-routes those while every other net still holds its wire, then destroys every wire and keeps the guides, and runs the detailed router on the whole block. ``make eco-repair THREADS=12`` on commit 347a758 ran the rename and repair again with the same figures as above, and then:

.. code-block:: text

   eco_repair_route: stored guides kept, 435 nets global-routed anew
   eco_repair_route: 67944 wires destroyed, their stored guides kept
   eco_repair_route: 68379 nets routed, 0 nets moved by the router, 0 unrouted, 0 violations, 0 antenna nets

The router went through 22,554, 2,864, 1,843, 58 and 0 violations in 1 h 08 min at 12 threads (passes of 17.9, 24.8, 16.1, 8.9 and 0.8 minutes), peak 29.0 GB, about as long as a complete route. Timed at FF as above, every clock pin's arrival lies within -4.8 to +4.3 ps of its arrival after eco-route, on which the round was sized (mean -0.4 ps). ``make eco-finish THREADS=12`` then needed three swaps:

.. code-block:: text

   eco_finish: before, slow setup 26.4 ps, hold 7.5 ps
   eco_finish: before, typical setup 142.8 ps, hold 7.5 ps
   eco_finish: before, fast setup 189.6 ps, hold 0.3 ps
   eco_finish: hold round 1, 6 failing paths, 3 cells swapped
   eco_finish: hold round 2, 3 failing paths, 0 cells swapped
   eco_finish: hold, 0 swaps taken back that did not raise their endpoint's slack
   eco_finish: after, fast setup 189.6 ps, hold 0.3 ps

(The failing paths here are those under the stage's 1 ps hold margin.) The routed picture of this database is runs/revision11_routed.png, written by flow/final_image.tcl with FLOW_BUILD=build/eco/flow.

Sign-off
--------

``make -j8 eco-views THREADS=1`` wrote the eight view sessions from this database. ``signoff run signoff/ledger_mlpb-rev11.toml --only slack,clocks,electrical`` on them passed every item and failed only on the three pending rows that no miss was left under, which were then removed (commit 81d77d2). ``make -j8 signoff-rev11 THREADS=1 SIGNOFF_FLAGS=--record`` on commit 81d77d2 ended **SIGNOFF PASS** with 30 groups passed and antenna, rebuilt, levels and record not applicable, and wrote the revision's row to runs/signoff.csv. Its result lines are in runs/excerpts/signoff_81d77d2_rev11.txt. Figures of that run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.1
     - Limit
   * - setup at SS, func
     - +26.4 ps, gen_lane[1] middle_product_1 to u_second_adder
     - at least 0
   * - hold at FF, func and shift
     - +0.3 ps on an SRAM input (estimate); +1.3 ps between registers
     - at least 0
   * - hold at SS and TT
     - +12.6 and +8.8 ps
     - at least 0
   * - port registers from the clk mean, func
     - 48.3 ps at SS (value[102] of ingress stream 3, entry 0), 34.8 at TT, 34.6 at FF; 0 of 428 over
     - at most 50 ps
   * - slew
     - 0.283 ns at SS; 0 pins over
     - at most 0.32 ns
   * - clock-pin slew
     - 42.3 ps at TT
     - at most 60 ps
   * - cell area, wire length
     - 10,449.6 um², 452,015 um
     - -
   * - power
     - 59.06 mW (estimate)
     - -

The same make target ran the project's own checks on the revision's final netlist and database: scan-flush passed through all 16 chains (chain 14 holds 1,053 flops), xcheck-netlist passed (450 samples, 0 with an unknown control output), floorplan-final passed every item (east band density 56.9%), and slvt-share passed with 14.98% of cells at SLVT (limit 28%). The power-ratio own check passed with idle at 12.7% and half load at 59.5% of full load (limits 15% and 60%; estimates, from the typical-only SRAM views), and the target ended with OWN CHECKS PASS.

What is open
------------

- The worst hold slack at FF, +0.3 ps, ends on an SRAM input and is an estimate; between registers it is +1.3 ps. The port registers keep 1.7 ps of the 50 ps limit at SS.
- The ring-side copy's clock gate arrives 57 ps late, and chain 14 is 184 flops longer than the other clk chains.
- The figures through an SRAM rest on the typical-only SRAM views and are estimates.
