Indigirka-AIU verification
==========================

The block is verified against a bit-exact reference model written in Python. The model reads
the same configuration, index memory, vertex memory and tiles that a testbench drives into the
ports, and gives every pixel that the block must send, field by field. A generator runs the
model on a fixed set of cases and writes them to ``tests/cases/`` as ``$readmemh`` files, so a
self-checking testbench can load memory, stream the tiles and compare each output beat without
running Python. The vertex fill and reorder protocol is checked separately, before its RTL, by
two Murphi models (see the document Vertex fill protocol models).

Reference model
---------------

``model/aiu_model.py`` follows the interface and the specification directly and uses
``model/fp32.py`` for every FP32 operation. It has no dependency outside the Python standard
library.

===========================.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Run
     - What it does
     - Review rows
   * - ``workload``
     - case workload at N = 4, output never stalled; prints ``FIGURE cycles_per_pixel`` over the window the specification gives
     - R2 (figure)
   * - ``fills``
     - holds the 16 single-use vertex reads, then returns them on consecutive cycles; prints ``FIGURE issues_per_cycle``; an error on a shared vertex, and fixed memory latencies 0 to 40
     - R2, R7
   * - ``lanes``
     - cases attr1, attr3, workload and attr12 in turn; prints cycles a fully covered quad against the lane cost
     - R1
   * - ``core_reset``
     - core reset in mid-tile with the rasterizer still sending, in mid-pixel and with reads outstanding; a transfer in the first cycle after the reset; the programmed configuration stays in force
     - R5, S1, S4
   * - ``reg_reset``
     - register reset in mid-traffic and at each phase of a configuration transfer; the core's configuration is wholly old or wholly new
     - R6, S4
   * - ``config``
     - frame_a, then frame_b with another N and both bases; IDLE and CONFIG_WAITING around the writes; a write made while tiles are in flight waits until idle
     - R3, S2
   * - ``errors``
     - SLVERR and DECERR on vertex and index reads; sticky status bits; later lookups read memory again
     - R8
   * - ``random`` (seeds 1 and 2)
     - case small with random latency, arready, interleaving across IDs, output stalls and rasterizer gaps
     - R7
   * - ``invalidate``
     - rewrite_a, memory rewritten in place, INVALIDATE, rewrite_b
     - S3
   * - ``registers``
     - register map, reset values, saturation, unaligned bases, unmapped addresses, counter saturation
     - R4========== ==================================================================== ==========
