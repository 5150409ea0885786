First synthesis and the lane count
==================================

The first synthesis of the whole block at LANES = 4 (commit 1670354) counted 68,749 standard cells, 15,379 flip-flops and 7 macros. The same RTL at LANES = 3 counted 59,359 cells (commit 4a6546c). The rule of the plan sets LANES to the value whose count comes nearest the planned 48,000 cells, so the block has three lanes from commit 4a6546c on. Five and six lanes would add about 7,200 cells each and were not synthesized.

From build/flow/reports/synth_summary.txt at LANES = 3::

    standard cells                  59359
    buffers and ties aside          55181
    buffers                          4173
    flops                           13240
    clock gates                       186
    macros                              7
    LVT cells                       15612   26.3%
    RVT cells                       30567   51.5%
    SLVT cells                      13180   22.2%

The count lies 24% over the plan. The largest departures are the partial-sum ports (10,956 cells in u_psum against 3,000 planned) and the operand ingress (7,854 against 4,500), whose FIFOs hold 128-bit words in flip-flops: 16 prefetch and 8 write words in u_psum and four staging words per stream in u_ingress. Each lane is 7,131 to 7,227 cells and the derivative unit 6,816. No unit was reduced to approach the plan, and the specification's unit table now carries the measured counts.

At both lane counts the testbench's eleven runs pass on the RTL. The workload measures 24.03 cycles per pass per unit of W at four lanes and 24.15 at three, against the goal of 25.0, because the sweep of W = 256 at three lanes takes 86 column groups of 48 cycles.
