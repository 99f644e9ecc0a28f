Barwing-COW integration notes
=============================

Barwing-COW is the copy-on-write snapshot redirector of one back-end channel
group. The storage virtualization controller carries eight instances of the
flat block ``barwing_cow``, one for each channel group. These notes give
what you need to place and connect an instance. Each port, register and
field is specified in the Barwing-COW interface specification, and the
design behind them in the Barwing-COW specification.

Views
-----

The Makefile builds the hand-off views from the signed-off database with
``make handoff``, into build/handoff/, with a manifest of their checksums.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the block with its SRAM macros merged in
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing model of the ports at the corners of sign-off
   * - Netlist
     - Final gate-level netlist, with scan stitched
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for each mode, ``func`` and ``shift``
   * - Clock report
     - Skew and insertion delay at each corner, the insertion delay of each
       SRAM clock pin, and the gating structure

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the chip provides
   * - ``clk``
     - 900 MHz from the chip's clock spine, brought to the pin at the middle
       of the south edge. The block's tree takes at most 350 ps from this
       pin to each register and SRAM. In ``shift`` it runs at
       100 MHz.
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``. The block holds the
       synchronizers for all crossings.
   * - ``rst_n``
     - Main reset, active low. It may be asserted asynchronously, and the
       block synchronizes its release. The AXI slave behind the block must
       be reset with it.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously and released through a
       synchronizer inside the block.

Either reset may be asserted alone. What each does is given in the
Barwing-COW interface specification, section Resets.

Contracts
---------

The block relies on the chip for the following. The Barwing-COW interface
specification states them in its section Integration contracts.

* The log consumer applies a remap record to the chunk map before it raises
  ``log_ready`` for it. The scoreboard entry retires when the record is
  taken, and the pieces that waited on it are then resolved by the chunk
  map.
* The back-end resolves an in-place piece through the chunk map at the
  moment it takes the piece on ``be_``, and keeps the order of the pieces
  that it takes to one chunk.
* The AXI slave resolves volume-window addresses like an in-place piece and
  is reset with ``rst_n``, because an AXI4 burst cut off by a reset cannot
  be resumed. For the full copy rate it answers each read burst within
  120 cycles of its address and takes write beats without back-pressure.
* If the AXI ports of several instances meet in one interconnect, it must
  keep the bursts of each instance in order, because all bursts of an
  instance use ID 0.

Firmware sequences
~~~~~~~~~~~~~~~~~~

To take a snapshot of a volume, firmware writes its new generation and
clears its ownership bits with a fill. The sequence below puts the
generation write inside the hold of the two-step fill given in the
Barwing-COW interface specification, section Bitmap fill and indirect
access.

1. Set ``CTRL.HOLD`` and wait for ``STATUS.DRAINED``. Then confirm with the
   back-end that every write it has taken is complete.
2. Write the volume's new generation through ``GT_CMD``.
3. Clear the volume's ownership bits with ``FILL_CMD``, wait until
   ``STATUS.FILL_BUSY`` is clear, and clear ``CTRL.HOLD``.

Writing the generation while ``HOLD`` is set keeps the pieces decided before
the snapshot on the old generation and those after it on the new one.

After a main reset, ``ENABLE`` is clear and ``cmd_ready`` stays low. The
SRAM contents are kept but are no longer trusted, and the free list and log
are empty. To bring the block up again, firmware:

1. writes the generation table again,
2. rebuilds the bitmap from its chunk map, by fills and indirect writes,
3. refills the free list on ``fl_`` with the chunks that its chunk map
   shows as free,
4. sets ``CTRL.ENABLE``.

Records and copies in flight at the reset are lost, so the chunk map, not
the log, decides which chunks are free and owned.

Scan
----

Each instance has 16 scan chains, chains 0 to 14 on ``clk`` and chain 15 on
``pclk``. Each stage inverts, so a chain of odd length delivers its pattern
inverted. The netlist gives the length of each chain. Hold ``scan_en`` at 0
in functional operation. Shift runs at 100 MHz on both clocks, with
``scan_en`` at 1, as the ``shift`` constraints give.

Power
-----

``VDD`` and ``VSS`` are the M8 and M9 straps of the block, which are also
its supply pins. Connect the chip grid to them over the whole block. Signals
use M2 to M7 only.

The block holds its static IR drop within 3% of the supply on each rail,
measured from its pins. The drop of the chip grid up to those pins adds to
it, so the chip's budget must be shared out between the chip level and the
block level. Sign-off run S3 measured 88.6 mW for the block on its workload
at the typical corner, 40.8 mW of it in the SRAMs, with a drop of 2.30% on
``VDD`` and 1.94% on ``VSS``. With the clocks running and no commands, the
standard cells draw 1.7 mW.

Instances
---------

The eight instances share no logic. Each needs a separate tap of the clock
spine at the middle of its south edge, a separate APB select, ``fl_`` and
``log_`` connections to firmware, a back-end channel group on ``be_`` and an
AXI path. ``pclk`` may be shared. If the instances share ``rst_n``, the AXI
slaves behind them are reset with it. Each instance reports its scoreboard
depth in ``CONFIG``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Ports
   * - west
     - ``cmd_``, from the front-end
   * - east
     - ``be_`` to the back-end and the AXI4 copy port
   * - north
     - ``fl_`` and ``log_``, to firmware
   * - south
     - ``clk`` at the middle of the edge, ``rst_n``, ``pclk``, ``presetn``,
       ``apb_`` and ``scan_``

Each output comes from a flip-flop, gated only by the main reset, and each
input goes into a flip-flop. Port budgets count from the mean clock arrival
at the block's registers, as the SDC gives them.