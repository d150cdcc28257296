Design review
=============

The plan was reviewed against the requirements before design work, in three independent reads
that looked for faults in ordinary operation, in limits, errors and mode changes, and in the
budgets. A second read of the plan found the cases S1 to S4. Each row gives the failing case, its
severity, the fix that the plan took, and the test or run that covers it. A bench run is named by
its plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Scalar k tied to lane k mod LANES leaves lanes idle. N = 1 with two lanes takes 12
       cycles a quad instead of 6, and a third lane buys nothing at N = 4.
     - serious
     - The evaluations of a group go to the lanes in turn, so a group costs
       3*ceil(E/LANES) cycles. The lane count is chosen from this cost.
     - ``test=lanes`` (cycles a fully covered quad at N = 1, 3, 4, 12 against
       max(8, 3*ceil(E/LANES))); the back-end unit test, which times every N from 1 to 12 with
       three covers at one, two and three lanes against the same cost; the LANES decision in
       ``runs/``. A group's operand slot is freed a few cycles after the back end takes it, and
       six groups can wait for the lanes, so the cost holds without the floor of about
       18 cycles that two slots held until the lanes once set.
   * - R2
     - Fill events at N = 4 come one every two cycles, so 16 fills give 0.5 issues a cycle.
       One-beat fills every cycle lock the reader out of the SRAM, and a shallow issue queue
       stops issue.
     - serious
     - The one-issue-a-cycle result is measured at N = 1 with 16 entries waiting on distinct
       slots. The issue queue is 16 deep.
     - ``test=fills`` (FIGURE ``issues_per_cycle``, at least 1.0)
   * - R3
     - A configuration written while a frame streams is applied at the first idle gap inside
       the frame, or never under dense traffic.
     - serious
     - The core applies a configuration only when idle and holds a new tile back while one
       waits. Software stops the rasterizer and waits for ``IDLE`` before and after writing.
     - ``test=config``
   * - R4
     - An index pair read of the last triangle of an odd-length buffer reads past its end. A
       16-byte aligned vertex base lets a 4-beat burst cross 4 KB.
     - minor
     - ``INDEX_BASE`` is 16-byte aligned and index buffers hold an even count. ``VERTEX_BASE``
       is 64-byte aligned. The unused low bits are not stored.
     - AR assertions in every bench run; ``test=registers`` (unaligned bases)
   * - R5
     - A core reset alone in mid-tile lets the rasterizer, which was not reset, misframe every
       later tile. ``out_valid`` falls in mid-pixel.
     - serious
     - ``rast_first`` marks a tile's first transfer, and transfers are dropped after a core
       reset until one carries it. The output consumer resets with ``rst_core_n``.
     - ``test=core_reset``
   * - R6
     - A register reset while a configuration transfer waits lets the core capture words that
       are still changing.
     - serious
     - The held copy has no reset and loads only while the handshake is idle. The core takes it
       into a shadow on first seeing the request and applies it when idle.
     - ``test=reg_reset``; the control unit test
   * - R7
     - Read data of two IDs interleaved into one assembly register corrupts both vertices.
     - serious
     - Every vertex read uses ARID 0, so vertex bursts return in order and never interleave.
       The fill's slot comes from a FIFO of outstanding reads. Index reads use ARID 1 and one
       beat.
     - ``test=random`` (reordering and interleaving memory model); the Murphi models
   * - R8
     - A DECERR or SLVERR fill marks the slot or index pair valid, so later quads reuse bad data
       with no record.
     - serious
     - An erroneous read completes its fill but leaves the slot or pair invalid and sets a
       sticky status bit.
     - ``test=errors``
   * - R9
     - Three 42 um tall SRAMs on the west edge need 126 um of a 116 um core and leave no edge
       for the rasterizer pins.
     - serious
     - ``u_index`` moves to the south edge. The west edge holds the two tile SRAMs and a 32 um
       pin gap. The vertex SRAMs share one 30 um channel on the north edge.
     - first placement run and its congestion map; the floorplan check in CI
   * - S1
     - After a core reset the core accepted tiles before the configuration returned and
       resolved them with reset values. Under continuous tiles the copy was never applied, and
       a reset shorter than one ``clk_reg`` cycle could be missed.
     - serious
     - The core requests the configuration with a level that stays high until a copy is
       applied, and holds ``rast_ready`` low until then.
     - ``test=core_reset`` (continuous tiles across the reset)
   * - S2
     - ``IDLE`` read 1 between configuration writes, so software could restart the rasterizer
       before the last write reached the core, and a frame ran with a mixed configuration.
     - serious
     - ``IDLE`` reads 0 from any configuration write until the core reports the latest copy as
       applied (``CONFIG_WAITING``).
     - ``test=config``
   * - S3
     - Index and vertex caches kept stale data when memory was rewritten in place with an
       unchanged configuration.
     - serious
     - ``CONTROL.INVALIDATE`` sends the configuration again, and the core empties both caches
       when it applies it.
     - ``test=invalidate``
   * - S4
     - The asynchronously asserted reset changed ``rast_ready`` and ``reg_ack`` inside the setup
       window of a requester that was not reset.
     - serious
     - Both edges of each reset are synchronized. The port registers are cleared on a clock
       edge one cycle before the logic behind them.
     - ``test=core_reset`` and ``test=reg_reset`` (port checks); the reset synchronizer
