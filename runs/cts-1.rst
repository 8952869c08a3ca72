cts-1: first clock tree with memories and repair at both corners
================================================================

The first clock tree stage on the stitched placement, with every clock gate swapped to SLVT and the
memory clock pins taken off before the tree and put back after it. Timing is at both corners in both
modes, on wires estimated from placement.

Two misses came out of it. The memories were clocked last, from 382 to 411 ps at SS against the limit
of 350 ps, because each memory's gate was an ICGx1 standing wherever placement had left it and drove
its pin over a long wire. The worst setup path, -67 ps after repair, ran from ``rst_core_n`` to
``cpl_valid``: the reset port's input delay counted from the mean register arrival, about 265 ps,
while its maximum delay ignores clock latency and so never gave those 265 ps back.

::

   Insertion delay: latest 411.5 ps, earliest 245.5 ps, memories 411.5 ps
   cpl_valid (output)   441.18  498.20  -57.03 (VIOLATED)
   func_slow  setup WNS -66.9  TNS -789.1

Three changes followed. Each memory gate is now an ICGx4 in SLVT, moved to its memory's clock pin
before the tree. The tree builder sizes gates by load from every threshold, so after the tree all its
cells go back to SLVT and are kept from the repairs. The reset ports' input delay counts from the
clock edge at the port.

::

   Insertion delay: latest 317.3 ps, earliest 237.4 ps, memories 317.3 ps
   func_slow  setup WNS +29.2   hold WNS +27.0
   func_fast  setup WNS +201.1  hold WNS +10.0

The tree then had 2,988 cells, all SLVT, and the SLVT share of all cells was 6.7%.
