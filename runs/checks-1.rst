checks-1: the project's own checks on the final layout
======================================================

``make checks`` ran on the layout of signoff-3 (commit bf96e0c). Three checks passed and the
four-state reset check failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Scan shift
     - PASS
     - 8 chains, 7 of 2,936 flops on ``clk_core`` and 1 of 193 on ``clk_ring``, each shifted
       through and matched against the chain order
   * - Layout targets
     - PASS
     - 99.41% of 20,759 flops behind clock gates, SLVT 6.09% of 84,295 cells (3,028 of them in
       the clock tree), utilization 58.29%, clk_core insertion delay 334.1 ps at SS (220.2 at
       FF, 259.1 at TT), memory clock pins included
   * - Power targets
     - PASS
     - idle standard-cell power 0.76% of full load, quarter-load total 29.6 of 83.3 mW (35.58%),
       first 10 us of each window, typical corner, extracted wires (estimates)
   * - Four-state reset
     - FAIL
     - ``hw_wlast`` and ``hdr_rlast`` unknown after reset on the RTL and both netlists, and
       ``scan_out[0..7]`` unknown on the final netlist (10 outputs)

The reset failure has two causes. The registers behind ``hw_wlast`` and ``hdr_rlast`` carry no
reset, since both are qualified by their valid, and the check holds every control output to a
known value. Each scan chain ends on a datapath flop without reset, so ``scan_out`` is unknown in
the functional mode. Both need a change after the freeze: a reset on the two registers, and either
a chain end on a flop with reset or ``scan_out`` gated by ``scan_en``. The item stands in
signoff/pending.

On the routed layout before the ECO repair of signoff-2, each check was also run on its bad input
and failed as it should (``make check-cases``), which was not repeated on this layout: a
register without reset, three broken chains, four layouts that miss a target, and clock gates
forced open in the idle window (idle at 53.4% of full load).
