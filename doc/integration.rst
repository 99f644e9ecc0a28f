Barwing-COW integration notes
=============================

Barwing-COW is the copy-on-write snapshot redirector of one back-end channel
group. The storage virtualization controller carries eight instances of the
flat block ``barwing_cow``, one for each channel group. These notes give what
you need to place, clock, power, time and connect an instance. Each port,
register and field is specified in the Barwing-COW interface specification,
and the design behind them in the Barwing-COW specification.

Every figure below names the run that made it. Run L8 is the signed-off
layout of release 1.2, and run S9 is its whole sign-off. Release 1.2 makes
the remap log hold admission while its memory drains, so that records leave
at one per cycle after a ``log_ready`` stall (see Contracts). L8 is a
functional ECO, made at commit ``65e5ef5``, on layout L7 of release 1.1
(commit ``8827e75``, RTL of commit ``cada931``). The ECO adds 30 cells (29
gates and the register ``u_remap_log.draining``), removes, resizes and moves
none, and reroutes 76 nets. The pins, their order, the outline, the
placement and the clock tree are those of L7, except that the new register
is one more sink of the tree, and the ``frozen`` check of S9 holds L8 to
them. A figure of L7 or of its sign-off S8 is kept below only where the ECO
cannot change it. The runs are listed in runs/README.rst. Figures marked
*(estimate)* rest on the SRAM views of the platform, which are abstract and
characterized at the typical corner only. The constraints take them with 10%
more or less on their delays and 10% more on their setup and hold checks.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) writes the views from the signed-off
database of L8 into build/handoff/, with manifest.txt, which gives the commit
and the checksum of every file. It then reads the netlist, the SPEF and the
generated constraints in a plain timing session, and stops unless setup and
hold agree with the sign-off run within 2% of the period
(22 ps of the 1,111 ps of ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - Content
     - What it leaves out
   * - ``barwing_cow.gds``
     - Layout of the block: standard cells, taps, fillers, wires and the
       supply grid
     - The 16 SRAM macros stay empty cells, because the kit has no layout
       for them. Merge their layouts, if your flow has any, at the chip.
   * - ``barwing_cow.lef``
     - Abstract: the outline, every pin, and obstructions over the whole
       outline on M1 to M9
     - Everything inside the outline. No wire of the chip may cross the
       block on M1 to M9.
   * - ``barwing_cow.v``
     - Final netlist of L8, with the clock tree, the hold buffers and the
       stitched scan chains
     - Taps and fillers, which have no logic
   * - ``barwing_cow.spef``
     - Parasitics of every net, extracted from L8
     - Variation of the wires between corners. The kit has one set of
       extraction rules, so this one SPEF serves every corner.
   * - ``barwing_cow_func.sdc``, ``barwing_cow_shift.sdc``
     - Standalone constraints of the two modes, generated from the
       signed-off database by scripts/handoff_sdc.tcl. The early and late
       clock arrival at the register of mean arrival, from which the port
       budgets count, is written as a number for each corner. Set
       ``barwing_cow_corner`` to ``slow``, ``typical`` or ``fast`` before
       reading the file, which stops with an error otherwise.
     - The chip. Port budgets stand in for the paths outside, and each
       input is driven by a ``BUFx2_ASAP7_75t_L`` and each output loaded
       with 10 fF.
   * - ``barwing_cow_clock.rpt``
     - Clock report of L8: arrival range and skew at each corner, each SRAM
       clock pin's insertion delay, each SRAM's own gate with its enable and
       the enable's setup and hold slack, and every clock gate with its
       enable
     - The mean arrival at the registers, which the constraints hold and
       Clocks gives
   * - ``barwing_cow_func_slow.lib``, ``barwing_cow_func_typical.lib``,
       ``barwing_cow_func_fast.lib``, ``barwing_cow_shift_slow.lib``,
       ``barwing_cow_shift_fast.lib``
     - Timing views of the ports, each written with one corner loaded:
       setup and hold at each input, clock to output at each output, and
       the clock tree's insertion as clock-tree-path arcs
     - Driving cells, every path inside the block (the APB crossing among
       them), hold checks at ``rst_n`` and ``presetn``, and any arc from
       ``rst_n`` to the outputs that it clears (see Timing at the chip)
   * - ``manifest.txt``
     - Commit, checksums of the layout files of L8 and of every view
     -

The views of a corner are at the kit's conditions: slow 0.63 V and 100 C,
typical 0.70 V and 25 C, fast 0.77 V and 0 C. The scan shift mode has
views at the slow and fast corners only.

Run H3 is ``make handoff`` on L8. Its plain timing session clocked all
10,614 rising-edge registers in ``func``, and in each of its four sessions
(``func`` and ``shift``, slow and fast corner) its worst setup and hold
came within 8.5 ps of S9's. The largest difference is setup in ``func`` at
the slow corner, 44.2 ps plain against 52.7 ps *(estimate)* in sign-off.
The abstract of H3 has the checksum of release 1.1's (runs/README.rst,
section Release 1.1), so a chip that holds that ``barwing_cow.lef`` can keep
it.

Placing an instance
-------------------

The die of ``barwing_cow`` is 281.88 x 187.92 um (run S9), which is 5,220
sites of 0.054 um by 696 rows of 0.27 um, so it fits the chip's site and
row grid when its origin is placed on that grid. The abstract states no
symmetry, so place every instance unrotated and unmirrored (R0). Its west
and east pins are on M4, a horizontal layer, and its north and south pins
on M5, a vertical one.

Pins
~~~~

Every signal pin lies on the die edge, at least 8.1 um from each corner. The
tables below are generated from the DEF of run L7 (build/flow/7_eco.def) by
scripts/pin_table.tcl, which you run from the repository's root with
``openroad -no_init -exit scripts/pin_table.tcl``. They hold for L8
unchanged, because the ECO leaves every pin where it was. The ``frozen``
check of S9 finds no change of port, pin or pin order, and the pin and
supply sections of L8's DEF (build/flow/8_function.def) equal those of L7's.
Positions are pin centres in micrometres from the lower left corner of the
die. A bus is listed from bit 0, and ``[0:127]`` means bits 0 to 127 in that
order along the edge.

.. list-table:: Signal pins of run L7 (generated by scripts/pin_table.tcl)
   :header-rows: 1
   :widths: 14 8 7 6 22 13 30

   * - Group
     - Side
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
     - Order along the edge
   * - commands in
     - west
     - M4
     - 130
     - y = 8.172 to 179.772
     - 1.296 to 1.344
     - cmd_valid, cmd_ready, cmd_data[0:127], south to north
   * - commands out
     - east
     - M4
     - 130
     - y = 8.172 to 34.908
     - 0.192 to 0.240
     - be_valid, be_ready, be_data[0:127], south to north
   * - AXI read address
     - east
     - M4
     - 67
     - y = 35.148 to 48.828
     - 0.192 to 0.240
     - axi_arvalid, axi_arready, axi_arid[0:3], axi_araddr[0:47], axi_arlen[0:7], axi_arsize[0:2], axi_arburst[0:1], south to north
   * - AXI read data
     - east
     - M4
     - 265
     - y = 49.020 to 103.836
     - 0.192 to 0.240
     - axi_rvalid, axi_rready, axi_rid[0:3], axi_rresp[0:1], axi_rlast, axi_rdata[0:255], south to north
   * - AXI write address
     - east
     - M4
     - 67
     - y = 104.028 to 117.708
     - 0.192 to 0.240
     - axi_awvalid, axi_awready, axi_awid[0:3], axi_awaddr[0:47], axi_awlen[0:7], axi_awsize[0:2], axi_awburst[0:1], south to north
   * - AXI write data
     - east
     - M4
     - 291
     - y = 117.948 to 178.092
     - 0.192 to 0.240
     - axi_wvalid, axi_wready, axi_wlast, axi_wstrb[0:31], axi_wdata[0:255], south to north
   * - AXI write response
     - east
     - M4
     - 8
     - y = 178.284 to 179.772
     - 0.192 to 0.240
     - axi_bvalid, axi_bready, axi_bid[0:3], axi_bresp[0:1], south to north
   * - free-list refill
     - north
     - M5
     - 34
     - x = 136.956 to 163.884
     - 0.816
     - fl_valid, fl_ready, fl_data[0:31], west to east
   * - remap log
     - north
     - M5
     - 66
     - x = 174.108 to 190.812
     - 0.240 to 0.288
     - log_valid, log_ready, log_data[0:63], west to east
   * - APB
     - south
     - M5
     - 81
     - x = 145.932 to 193.020
     - 0.576 to 0.624
     - apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr, apb_paddr[0:11], apb_pwdata[0:31], apb_prdata[0:31], west to east
   * - scan chains
     - south
     - M5
     - 32
     - x = 8.172 to 263.724
     - 0.960 to 1.008 within a pair, 3.024 to 73.008 between pairs
     - pairs scan_in[n], scan_out[n] for n = 0 to 7, 15, 8 to 14, west to east
   * - scan enable
     - south
     - M5
     - 1
     - x = 137.964
     - single pin
     - scan_en
   * - main clock
     - south
     - M5
     - 1
     - x = 140.940
     - single pin
     - clk
   * - main reset
     - south
     - M5
     - 1
     - x = 139.452
     - single pin
     - rst_n
   * - APB clock
     - south
     - M5
     - 1
     - x = 142.428
     - single pin
     - pclk
   * - APB reset
     - south
     - M5
     - 1
     - x = 143.964
     - single pin
     - presetn

The clock pin ``clk`` is at x = 140.940 um, the middle of the south edge,
with ``scan_en`` and ``rst_n`` to its west and ``pclk`` and ``presetn`` to
its east, all within 3 um. Bring ``clk`` from the clock spine straight to
it.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M8 and M9 straps. The supply rails of
the cells are on M1 and M2, with straps on M5, M6 and M7 between them and
M8 (flow/pdn.tcl). The ECO of L8 left the grid as it was, so the table of
L7 below holds for L8.

.. list-table:: Supply pins of run L7 (generated by scripts/pin_table.tcl)
   :header-rows: 1
   :widths: 8 8 10 8 10 26 30

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - VDD
     - M8
     - east-west
     - 9
     - 1.600
     - y = 7.360 to 180.160, every 21.600
     - x = 2.160 to 279.504
   * - VDD
     - M9
     - north-south
     - 13
     - 1.600
     - x = 7.360 to 266.560, every 21.600
     - y = 2.151 to 185.769
   * - VSS
     - M8
     - east-west
     - 9
     - 1.600
     - y = 4.160 to 176.960, every 21.600
     - x = 2.160 to 279.504
   * - VSS
     - M9
     - north-south
     - 13
     - 1.600
     - x = 4.160 to 263.360, every 21.600
     - y = 2.151 to 185.769

Connect the chip's supply to all 13 M9 straps of each net. Sign-off measured
the static drop with each net held ideal over its 13 M9 pin shapes (run S9),
so a chip grid that reaches fewer of them, or only their ends, adds drop
that the figures under Power do not contain. The M9 straps of each net
repeat every 21.6 um, so a chip grid of the same pitch meets all of them
when the instance's x position is chosen to match it.

Keep-outs and abutment
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across an instance on those layers. Inside, signals are
routed on M2 to M7 and the clock tree on M4 to M7 (flow/settings.tcl). In
run S9 the signal nets have 96.8 mm of wire on M2, 192.1 mm on M3,
142.8 mm on M4, 205.0 mm on M5, 165.8 mm on M6 and 108.1 mm on M7, and none
on M1, M8 or M9. Supplies use M1, M2 and M5 to M9, so the block occupies
every metal up to M9.

The block's rows start 2.16 um inside the outline, and the router uses that
margin. Along the west, east and south edges, which carry pins over nearly
their whole length, wires on M2 to M7 run in the margin, some within 0.1 um
of the outline (DEF of run L8, as in L7), so nothing may abut these edges.
Leave a routing channel in front of every pin span. Along the north edge the
pins and the wires in the margin lie between x = 134.6 and 190.8 um (both
layouts). Outside that span the margin holds only the ends of the M5 and M9
straps, 2.14 um inside the outline, so chip cells may be placed against the
outline there. No chip-level DRC has been run on an instance with
neighbours.

Inside the block, each SRAM has a 2 um placement keep-out and there are no
routing blockages. Neither concerns the chip.

Instances
~~~~~~~~~

The eight instances share no logic. Each needs a separate tap of the clock
spine at the middle of its south edge, a separate APB select (each instance
decodes a 4 KiB window on ``apb_paddr[11:0]``), ``fl_`` and ``log_``
connections to firmware, a back-end channel group on ``be_`` and an AXI
path. ``pclk`` may be shared, and so may ``rst_n`` if the AXI slaves of the
instances that share it are reset with it too (see Contracts). Each
instance reports its scoreboard depth in ``CONFIG``, which is 29 in this
build.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the chip provides
   * - ``clk``
     - 900 MHz (1.111 ns) from the chip's clock spine, at the pin in the
       middle of the south edge. In ``shift`` it runs at 100 MHz.
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``, in both modes. The block
       holds the synchronizers for every crossing.
   * - ``rst_n``
     - Main reset, active low, asserted asynchronously. The block
       synchronizes its release, two ``clk`` edges after it rises.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously and released two
       ``pclk`` edges after it rises.

Either reset may be asserted alone. What each does is given in the
Barwing-COW interface specification, section Resets.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tree inside the block runs from the ``clk`` pin up the centre column, on
one level of clock gates, to 10,506 flip-flops, and through a gate of its
own to each of the 16 SRAM clock pins, all at most 350 ps from the pin at
every corner. Balance the chip's clock to the mean arrival at the
registers, because the port budgets count from it. These means come from
the ``clocks`` check of run S9, which takes each register midway between
its early and late arrival. The other figures come from the clock report of
layout L8 (run O2), which gives late arrivals with the derates of the
constraints, so every arrival there is later than the midpoint that the
mean takes for that register. The ECO's one new sink, the register
``u_remap_log.draining``, hangs on a leaf buffer of the tree, and every
figure below is within 0.1 ps of L7's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Slow
     - Typical
     - Fast
   * - ``clk``, mean arrival at the registers (S9)
     - 253.8
     - 191.4
     - 156.5
   * - ``clk``, flip-flops, earliest to latest (L8)
     - 258.1 to 307.0
     - 190.8 to 236.1
     - 153.7 to 196.0
   * - ``clk``, skew across the flip-flops (L8)
     - 48.9
     - 45.2
     - 42.3
   * - ``clk``, SRAM clock pins, earliest to latest (L8)
     - 287.2 to 332.3 *(estimate)*
     - 214.7 to 249.4 *(estimate)*
     - 174.2 to 202.9 *(estimate)*
   * - ``pclk``, mean arrival at the registers (S9)
     - 77.0
     - 56.4
     - 44.9
   * - ``pclk``, 92 flip-flops, earliest to latest (L8)
     - 83.6 to 85.8
     - 60.9 to 62.6
     - 47.7 to 49.6

The port registers of ``clk`` lie within 25.9 ps of the mean at the slow
corner (run S9, limit 55.55 ps). The SRAM insertion delays are estimates,
because the clock pin's load comes from the SRAM views. Each SRAM is clocked
through its own gate, which makes it up to 25 ps later than the latest
flip-flop; the ``clocks`` check takes registers only, so the SRAMs do not
move the means above.

The excerpt below is the slow corner of the clock report of layout L8, run
O2 (build/flow/reports/clock_report_8_function.rpt, written by
scripts/clock_report.tcl through ``make clock-report``). Its arrivals are
late, with the derates of the constraints, measured from the edge at the
clock pin with extracted parasitics. The typical and fast corners follow in
the same file, and the SRAM insertion delays and gating slacks in it are
estimates. The worst paths of the gates' enables and of the SRAMs' outputs
are in build/flow/reports/clock_8_function_CORNER_sram_paths.rpt.

::

    clk    10506 flip-flops  earliest  258.1 ps  u_scoreboard.job_head[0]$_SDFF_PP0_/CLK
    clk                      latest    307.0 ps  u_bitmap.g_buffer[3].row_q[2]$_SDFFE_PP0P_/CLK
    clk   skew   48.9 ps (limit 80)  insertion  307.0 ps (limit 350)

    pclk      92 flip-flops  earliest   83.6 ps  u_apb_bridge.request_wdata[14]$_SDFFE_PP0P_/CLK
    pclk                     latest     85.8 ps  u_apb_bridge.apb_prdata[12]$_SDFFE_PP0P_/CLK
    pclk  skew    2.2 ps (limit 80)  insertion   85.8 ps (limit 350)

    SRAM clock pins
    pin                                          master               net                           insertion
    u_bitmap.g_bank[0].u_bank.u_macro/clk        fakeram_256x128      _012854_                       312.9 ps
    u_bitmap.g_bank[1].u_bank.u_macro/clk        fakeram_256x128      _012855_                       313.1 ps
    u_bitmap.g_bank[2].u_bank.u_macro/clk        fakeram_256x128      _012856_                       287.2 ps
    u_bitmap.g_bank[3].u_bank.u_macro/clk        fakeram_256x128      _012857_                       287.6 ps
    u_bitmap.g_bank[4].u_bank.u_macro/clk        fakeram_256x128      _012858_                       319.0 ps
    u_bitmap.g_bank[5].u_bank.u_macro/clk        fakeram_256x128      _012859_                       330.8 ps
    u_bitmap.g_bank[6].u_bank.u_macro/clk        fakeram_256x128      _012860_                       328.3 ps
    u_bitmap.g_bank[7].u_bank.u_macro/clk        fakeram_256x128      _012861_                       328.2 ps
    u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro/clk fakeram7_64x256      _012924_                       288.6 ps
    u_copy_engine.u_staging.gen_bank[1].u_sram.u_macro/clk fakeram7_64x256      _012925_                       287.4 ps
    u_copy_engine.u_staging.gen_bank[2].u_sram.u_macro/clk fakeram7_64x256      _012923_                       316.3 ps
    u_copy_engine.u_staging.gen_bank[3].u_sram.u_macro/clk fakeram7_64x256      _012922_                       314.8 ps
    u_free_list.g_bank[0].u_bank.u_macro/clk     fakeram7_256x32      _012915_                       330.6 ps
    u_free_list.g_bank[1].u_bank.u_macro/clk     fakeram7_256x32      _012916_                       332.3 ps
    u_lookup.u_table.u_macro/clk                 fakeram_256x64       _012853_                       317.3 ps
    u_remap_log.u_memory.u_macro/clk             fakeram7_128x64      _012882_                       294.3 ps

    SRAM clock gates
    Each SRAM's gate, the gate's clock arrival, the SRAM's insertion, the gate's enable net and the
    slack of that enable against the gate's clock (setup and hold, ps).

    SRAM                                                 gate master            gate in   SRAM in    setup     hold  enable net
    u_bitmap.g_bank[0].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       265.3     312.9    174.9    195.1  _049311_
    u_bitmap.g_bank[1].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       265.7     313.1    197.3    196.3  _049327_
    u_bitmap.g_bank[2].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       239.2     287.2    230.3    167.4  _049339_
    u_bitmap.g_bank[3].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       239.0     287.6    185.4    154.7  _049347_
    u_bitmap.g_bank[4].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       270.8     319.0    176.4    151.9  _049355_
    u_bitmap.g_bank[5].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       280.3     330.8    199.7    147.7  _049393_
    u_bitmap.g_bank[6].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       278.4     328.3    191.9    216.1  _049403_
    u_bitmap.g_bank[7].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       278.3     328.2    186.8    173.1  _049414_
    u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro   ICGx5_ASAP7_75t_SL       240.3     288.6    541.6    198.2  _038723_
    u_copy_engine.u_staging.gen_bank[1].u_sram.u_macro   ICGx5_ASAP7_75t_SL       240.3     287.4    547.0    188.9  _038724_
    u_copy_engine.u_staging.gen_bank[2].u_sram.u_macro   ICGx5_ASAP7_75t_SL       264.5     316.3    515.6    176.7  net3217
    u_copy_engine.u_staging.gen_bank[3].u_sram.u_macro   ICGx5_ASAP7_75t_SL       264.5     314.8    523.9    198.9  net3216
    u_free_list.g_bank[0].u_bank.u_macro                 ICGx5_ASAP7_75t_SL       280.7     330.6    380.6    148.4  _045085_
    u_free_list.g_bank[1].u_bank.u_macro                 ICGx5_ASAP7_75t_SL       280.7     332.3    395.0    172.0  _045717_
    u_lookup.u_table.u_macro                             ICGx5_ASAP7_75t_SL       267.3     317.3    512.9    365.9  net6425
    u_remap_log.u_memory.u_macro                         ICGx5_ASAP7_75t_SL       243.2     294.3    616.4    174.8  _039810_

Clock gating
~~~~~~~~~~~~

The block has 90 clock gates on ``clk`` (clock report of layout L8), all
instantiated in the RTL and one level deep: 74 for registers and one for
each SRAM. A gated register sees a trunk buffer, its gate and a leaf
buffer. Each SRAM's gate (``ICGx5_ASAP7_75t_SL``) stands 2 um outside the
SRAM's pin edge, hangs on the net that drives the nearest ungated register
leaf buffer, and drives the SRAM's clock pin alone, so an SRAM sees the
trunk buffers and its gate. Its enable is the SRAM's chip enable, so the
SRAM takes a clock edge only in a cycle in which it is read or written;
each wrapper asserts that rule in simulation. The 92 flip-flops on
``pclk`` are not gated, and neither is ``u_remap_log.draining``, the
register that the ECO of L8 added beside the admission logic, which takes
every edge of ``clk`` from a leaf buffer. Every gate's test enable is
``scan_en``, so every gate is open in ``shift``.
Most enables are also high while the main reset is asserted, so that the
registers behind them take their synchronous reset. The fan-out is that of
each gate, as the report gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 28 28

   * - Gate (``.u_icg`` inside each)
     - Gates
     - Fan-out
     - Registers it clocks
     - Enable
   * - ``u_cmd_in.u_gate_head``
     - 1
     - 92
     - Head word of the input skid buffer
     - A command taken (``cmd_valid`` from the port and ``cmd_ready``), or
       two words held
   * - ``u_cmd_in.u_gate_spare``
     - 1
     - 92
     - Spare word of the input skid buffer
     - A command taken while one word is held (``cmd_valid`` from the port)
   * - ``u_splitter.u_gate_piece``
     - 1
     - 182
     - Splitter's piece registers
     - A command in the input buffer or in the splitter
   * - ``u_lookup.u_gate_s2``
     - 1
     - 126
     - Piece at edge 2
     - A piece at edge 1
   * - ``u_lookup.u_gate_saved``
     - 1
     - 47
     - Table entry kept for a piece that holds at edge 1
     - A new piece at edge 1
   * - ``u_decide.u_gate_s3``
     - 1
     - 125
     - Piece at edge 3
     - A piece at edge 2 or in the wait queue that may take the read slot
   * - ``u_decide.u_gate_s4``, ``u_decide.u_gate_s5``
     - 2
     - 125, 104
     - Pieces at edges 4 and 5
     - A piece at edge 3, at edge 4
   * - ``u_bitmap.u_gate_s4``
     - 1
     - 143
     - Bank word read at edge 3, held at edge 4
     - A bank read at edge 3
   * - ``u_bitmap.g_buffer[0:7].u_gate_buffer``
     - 8
     - 136
     - Write-back buffer of each bitmap bank
     - A read of that bank at edge 4
   * - ``u_cmd_out.u_gate_queue``
     - 1
     - 416
     - Output piece queue
     - A piece at edge 5
   * - ``u_cmd_out.u_gate_buffer``
     - 1
     - 208
     - Two-entry ``be_`` output buffer
     - A word in the buffer or on its way
   * - ``u_scoreboard.g_entry[0:28].u_gate_entry``
     - 29
     - 81
     - Fields of one scoreboard entry
     - A redirect at edge 4 inserted into that free entry
   * - ``u_scoreboard.g_place[0:3].u_gate_place``
     - 4
     - 125
     - One wait place
     - That place free and a piece at edge 2 or 4
   * - ``u_scoreboard.u_gate_queue``
     - 1
     - 181
     - Hit and match vectors and the arrival order
     - A piece at edge 1, 2 or 4, a pop or a release
   * - ``u_scoreboard.u_gate_state``
     - 1
     - 200
     - State of the entries
     - An insert, a redirect taken on ``be_``, a copy done, a record taken,
       a retire, or no free entry found yet
   * - ``u_scoreboard.u_gate_order``
     - 1
     - 166
     - Order of the records to push
     - A redirect sent or a copy done in the cycle before
   * - ``u_scoreboard.u_gate_record``
     - 1
     - 112
     - Record push and retire side
     - A record queued or being pushed
   * - ``u_scoreboard.u_gate_job``
     - 1
     - 166
     - Copy job queue
     - A piece at edge 4
   * - ``u_scoreboard.u_gate_offer``
     - 1
     - 92
     - Job offered to the copy engine
     - A job queued or offered
   * - ``u_copy_engine.gen_context[0:3].u_context_gate``
     - 4
     - 114
     - One copy context
     - That context busy or being loaded
   * - ``u_copy_engine.u_burst_gate``
     - 1
     - 262
     - Burst bookkeeping of the copy engine
     - A context busy, a burst, beat or response on its way, or a result
       shown
   * - ``u_copy_engine.u_read_data_gate``
     - 1
     - 256
     - AXI read data register
     - A read burst outstanding
   * - ``u_copy_engine.u_write_data_gate``
     - 1
     - 768
     - AXI write data stage and skid buffer
     - A beat in the stage or the skid buffer
   * - ``u_free_list.u_gate_input``
     - 1
     - 29
     - ``fl_`` input word
     - ``fl_ready`` (the list is not full)
   * - ``u_free_list.u_gate_words``
     - 1
     - 151
     - Free-list heads, pointers and push buffer
     - A pop possible, a word arriving or held, or a bank read
   * - ``u_remap_log.u_gate_log``
     - 1
     - 222
     - Every register of the remap log but ``draining``
     - A record held, arriving, read or taken
   * - ``u_regs.u_access_gate``
     - 1
     - 91
     - Register access
     - A register request from the APB bridge
   * - ``u_regs.u_data_gate``
     - 1
     - 192
     - Register data
     - A register write, a generation-table answer or the fill engine's
       select
   * - ``u_regs.u_count_gate``
     - 1
     - 160
     - Five event counters
     - A counted event or a register write
   * - ``u_regs.u_engine_gate``
     - 1
     - 60
     - Fill and indirect-access engine
     - A register request or the engine busy
   * - ``u_regs.u_row_gate``
     - 1
     - 1,024
     - Bitmap row buffer of the indirect access
     - A row captured or loaded
   * - ``u_apb_bridge.u_gate_main``
     - 1
     - 84
     - ``clk`` side of the APB bridge
     - A request up, an access in progress, or the handshake settling
   * - ``u_bitmap.g_bank[0:7].u_bank.u_gate``
     - 8
     - 1
     - Clock pin of one bitmap bank
     - That bank's chip enable: the read slot on that bank, or its
       write-back buffer draining
   * - ``u_copy_engine.u_staging.gen_bank[0:3].u_sram.u_gate``
     - 4
     - 1
     - Clock pin of one staging buffer
     - A read beat filled into that buffer, or a beat drained from it
   * - ``u_free_list.g_bank[0:1].u_bank.u_gate``
     - 2
     - 1
     - Clock pin of one free-list bank
     - A read of that bank, or a held or direct write into it
   * - ``u_lookup.u_table.u_gate``
     - 1
     - 1
     - Clock pin of the generation table
     - A register access stealing the table, or the next piece's entry
       read
   * - ``u_remap_log.u_memory.u_gate``
     - 1
     - 1
     - Clock pin of the remap log's memory
     - A record written into the memory or read from it

Timing at the chip
------------------

The block is closed on its own: setup and hold at the slow, typical and fast
corners in both modes, with 5% on-chip variation, 35 ps of setup and 8 ps of
hold uncertainty (run S9). With the timing views, the chip times only the
paths outside the block. With the netlist, the SPEF and the generated
constraints, it can time the block flat. Either way you must give the chip
the following.

Port budgets
   The inputs and outputs were closed against the budgets of the Barwing-COW
   specification, section Timing budgets (400 ps on ``cmd_``, 450 ps on
   ``be_``, ``fl_`` and ``log_``, 550 ps in and 500 ps out on ``axi_``, 4 ns
   on ``apb_``). The chip's logic and wire outside each pin may take at most
   the budget, counted from the mean clock arrival at the block's registers.
   The budgets hold with a ``BUFx2_ASAP7_75t_L`` driving each input and
   10 fF on each output. The timing views have no driving cell, so the
   chip's real drivers and loads set the slews and delays.

APB crossing
   Inside the block, the APB request and acknowledge cross between ``clk``
   and ``pclk`` through two-flop synchronizers, and the address and data
   are held stable while the request is up (84 crossings in run S9). Each
   direction is bounded by ``set_max_delay -ignore_clock_latency`` of one
   ``clk`` period, 1,111 ps, with ``set_false_path -hold``
   (constraints/barwing_cow_func.sdc). The timing views hold no path
   between ``clk`` and ``pclk``: no pin has arcs to both clocks, and the
   exceptions are left out of the views, as the writer warns for each. With
   the views the chip needs nothing for the crossing, but must keep the
   clocks that drive ``clk`` and ``pclk`` asynchronous. If you time the block flat, keep these exceptions but
   narrow them to each instance, because the generated constraints write
   them from clock to clock, and at the chip that would also catch paths
   of your own between the clocks that drive ``clk`` and ``pclk``. Never
   replace them with clock groups, which would leave the crossing
   unbounded.

Asynchronous resets
   ``rst_n`` and ``presetn`` each go to a reset synchronizer
   (``u_main_reset`` and ``u_apb_reset``). The block bounds each from its
   pin with ``set_max_delay -ignore_clock_latency`` of 1,111 ps and no hold
   check, and the path inside met it with 1,023 ps to spare at the slow
   corner (``rst_n``, run S9). Give the path from each reset's source in
   the chip to the pin the same kind of bound, less what the block uses,
   and no hold check. The views hold one setup arc from each reset pin to
   its clock, which is the synchronizer's recovery check with the clock
   latency counted, and neither the 1,111 ps bound nor a hold or removal
   arc. At assertion, every ready and valid output of the
   ``clk`` domain falls at once, without a clock edge. The timing views
   hold no arc from ``rst_n`` to these outputs, so that fall is not timed
   at the chip, and a partner that is not reset with ``rst_n`` sees it as
   an asynchronous change.

Scan shift
   In ``shift`` both clocks run at 100 MHz with ``scan_en`` at 1. The scan
   inputs and outputs of chains 0 to 14 are on ``clk`` and those of chain
   15 on ``pclk``, each with 2 ns in and out in ``shift`` and 400 ps on
   ``clk`` and 4 ns on ``pclk`` in ``func``. Use the ``shift`` views or
   constraints for the chip's scan paths. Note that OpenSTA passes no
   rising edge through the kit's clock gate (``ICGx1_ASAP7_75t_L``) while
   its test enable is held at 1, so with ``scan_en`` at 1 and the kit's
   Liberty it leaves most registers behind the 74 register gates, and the
   SRAMs behind their 16, untimed. Sign-off
   times them. The hand-off check therefore fails on an untimed register
   only in ``func``, and prints a note for ``shift``. A timer that does not
   treat the gate so must time every register in ``shift``.

Parasitics
   The kit has one set of extraction rules, so the one SPEF is used at
   every corner, as it was at sign-off (169.0 pF of wire capacitance at the
   slow and the fast corner, run S9). Wire variation between corners is
   therefore not modelled, neither in the SPEF nor in the timing views.

SRAM paths
   The SRAM views are typical only, so the constraints derate their delays
   by 10% either way and their setup and hold checks by 10%. Slack on a
   path that starts or ends at an SRAM is therefore an estimate. The worst
   setup path of run S9 ends at an SRAM: +52.7 ps *(estimate)* in ``func``
   at the slow corner. It starts at the ECO's register
   ``u_remap_log.draining`` and runs through the ECO's gate on a free-entry
   flag of the scoreboard and through admission to the address of bitmap
   bank 6, ending in the hold buffers of that input. The worst hold paths,
   +8.8 ps at the fast corner from ``apb_pwdata[2]`` to the APB bridge and
   +27.3 ps at the slow corner, touch no SRAM. The SRAMs' own gates are
   timed like registers: their enables keep at least +174.9 ps of setup at
   the slow corner and +65.2 ps of hold at the fast corner against the
   gates' clocks (clock report of layout L8) *(estimate)*.

Power
-----

The block draws from ``VDD`` and ``VSS`` only. Run S9 measured 53.4 mW
*(estimate)* over the whole workload run of the testbench (14.86 us, busy
and idle phases together) at the typical corner, with extracted wires. Of
this, 7.4 mW is in the standard cells (2.0 mW in the clock tree, 2.7 mW in
the flip-flops, 2.7 mW in the logic) and 46.0 mW *(estimate)* in the SRAMs:
what their views give, about 6.0 mW, plus the 2.5 mW for each active SRAM
that the requirements take for the static drop. At 0.70 V that is about
76 mA for each instance, and 427 mW *(estimate)* for the eight. Each SRAM
takes a clock edge only when it is accessed. In the workload of S9
(scripts/sram_clock_share.py on the activity that its power check
annotated) the generation table is clocked in 26.1% of the cycles, each
staging buffer in 23.0%, each free-list bank in 8.5 to 8.6%, each bitmap
bank in 2.4 to 2.9%, and the remap log's memory in none, since its
consumer is always ready there. Under a consumer that stalls, the log's
memory is clocked for every record written into it and, during a drain, in
every cycle until it is empty (see Contracts), so the block then draws
more than the workload figure.

The idle-power check of run I2, on L8, compares the workload's busy and
idle windows at the typical corner. The standard cells draw 14.15 mW busy and
1.36 mW with the clocks running and no commands, which is 9.64% of busy
(limit 15%); most of the idle figure is the clock tree up to the gates
(1.00 mW). With every SRAM gate closed, the SRAMs draw 2.06 mW idle
*(estimate)*, all of it the leakage of their views, so an idle instance
draws 3.43 mW *(estimate)* and the eight 27.4 mW. The SRAMs' idle target of
2 mW is missed by that leakage and stands listed in the README;
the block's idle target of 4 mW is met (runs/idle_power.rst).

The static IR drop of run S9, at the workload power, is 1.21% (8.5 mV) on
``VDD`` and 1.02% (7.1 mV) on ``VSS`` *(estimate)*, both worst at the
remap log on the north edge, measured from ideal supplies on the M9 pin
shapes (runs/README.rst). The drop counts the SRAM power above, so it is
an estimate as well. The drop of the chip's grid up to the block's pins
adds to it. Neither the requirements nor the specification state an IR-drop
budget for the chip, only the block's own limit of 3% on each rail (21 mV
at 0.70 V). The block takes 40% of that limit on ``VDD`` and 34% on
``VSS``. If the chip's whole path from its supply to every cell of the
block must stay within 3%, the chip's grid up to the pins has 1.79%
(12.5 mV) on ``VDD`` and 1.98% (13.9 mV) on ``VSS``.

Contracts
---------

The block relies on its partners for the following. Each contract is stated
in the Barwing-COW interface specification, in the section named.

Back-end (``be_``)
   The back-end resolves an in-place piece through the chunk map at the
   moment it takes the piece, and keeps the order of the pieces that it
   takes to one chunk. It reassembles a command from its pieces by tag,
   because pieces of different chunks may leave out of order (section
   Integration contracts, and section Order and contention for the order).
   For a snapshot, firmware must be able to confirm with it that every
   write it has taken is complete (section Bitmap fill and indirect
   access).

Log consumer (``log_``)
   The consumer applies a remap record to the chunk map before it raises
   ``log_ready`` for it. The scoreboard entry retires in the cycle after
   the record is taken, and every piece that waited on it is then resolved
   through the chunk map (section Integration contracts, and section Remap
   log). Holding ``log_ready`` low stalls the retiring of entries, and in
   the end the redirects.

   Three records wait in flip-flops ahead of the log's memory, so a stall of
   one cycle costs nothing. After a longer stall under a stream of
   redirects, later records go into the memory. From release 1.2 the block
   drains it at one record per cycle once you take records again. Before,
   records left at about one in two cycles (0.4766 records per cycle after
   a stall of two cycles, run B1). While the memory drains, the block admits
   no new redirect. A write that needs one waits in the wait queue and is
   counted in ``CNT_STALLS``, and reads and in-place writes pass until the
   four wait places are taken. A drain starts only after a record has been
   taken in two cycles in a row, so a consumer that takes at most one record
   in two cycles starts none. Such a consumer sets the record rate, as
   before release 1.2, and once the scoreboard is full it also sets the rate
   at which a redirect stream is decided. During a drain the log's memory
   takes a clock edge in every cycle, where it took none in the workload.
   Run B2, the ``log_drain`` run of the testbench in S9, offered a
   whole-chunk redirect in every cycle:

   .. list-table:: Remap log after ``log_ready`` stalls, run B2
      :header-rows: 1
      :widths: 40 40 20

      * - Figure
        - Window
        - Measured
      * - ``log_drain_records_per_cycle``
        - ``log_ready`` high after a stall of 2, 4, 8 or 16 cycles, the
          lowest of the four
        - 0.9609
      * - ``log_full_release_records_per_cycle``
        - ``log_ready`` high after a hold that filled every scoreboard
          entry
        - 0.9805
      * - ``log_full_release_decisions_per_cycle``
        - The same window, pieces taken on ``be_``
        - 0.9355
      * - ``half_rate_log_records_per_cycle``
        - ``log_ready`` high one cycle in two
        - 0.4746
      * - ``third_rate_log_records_per_cycle``
        - ``log_ready`` high one cycle in three
        - 0.3340
      * - ``slow_log_decisions_per_cycle``
        - ``log_ready`` high one cycle in four, pieces taken on ``be_``
        - 0.2500

   Each window is 512 cycles, as the interface specification defines it
   in section Remap log, and sign-off holds the first three figures to at
   least 0.90.

Free-list refill (``fl_``)
   Firmware pushes each free physical chunk number once, in bits 28:0.
   The block does not check the words. The list holds 512, ``fl_ready`` is
   low while it is full and during the main reset, and it is empty after a
   main reset (section Free list).

AXI slave (``axi_``)
   The slave is reset with ``rst_n``, because an AXI4 burst cut off by a
   reset cannot be resumed (section Resets, Main reset alone). It resolves
   volume-window addresses like an in-place piece (section Integration
   contracts). For the full copy rate of one beat per cycle it answers each
   read burst within 120 cycles of its address (133 ns at 900 MHz) and
   takes write beats without back-pressure (section Copy rate). Every burst
   of an instance uses ID 0, so an interconnect that joins several
   instances must keep the bursts of each instance in order. A response of
   SLVERR or DECERR stops that copy until firmware restarts or releases it
   (section Copy errors).

Firmware sequences
------------------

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
``pclk``, which hold 10,594 flip-flops in all. Every flip-flop is on a
chain except the two stages of each reset synchronizer. Each scan
flip-flop gives only an inverted output, and the chains also pass
inverting buffers, so whether a chain delivers its pattern inverted depends
on the whole chain. The ECO of L8 put its register ``u_remap_log.draining``
on chain 5, between ``u_decide.s3_holds_place`` and
``u_decide.count_error``, so chain 5 is one flip-flop longer than in L7 and
now delivers its pattern inverted. The scan shift check of run O2 (layout
L8) traced each chain (build/scan/8_function/chains.rpt):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0 to 3, 6 to 8, 10 to 13
     - ``clk``
     - 700
     - true
   * - 4, 5, 9, 14
     - ``clk``
     - 701
     - inverted
   * - 15
     - ``pclk``
     - 90
     - true

Hold ``scan_en`` at 0 in functional operation. Shift runs at 100 MHz on
both clocks with ``scan_en`` at 1, as the ``shift`` constraints give.

Spare cells
-----------

Layout L9 contains 75 groups of spare cells for metal-only ECOs, 525 cells
in all. They are added after placement by flow/spares.tcl. Each
group holds seven LVT cells, and its tie cell drives every input of the
group:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Kind
     - Cell
     - Pins
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - A, B tied low
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - A, B tied low
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - A tied low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - A tied low
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - A1, A2, B1, B2 tied low. With the group's inverter on the select it
       is a 2-input mux, because the kit has no mux cell.
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - CLK on a leaf of the ``clk`` tree, D, SI and SE tied low, QN open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - L drives the group's tie net

Every spare is named ``spare_gNN_KIND`` (for example ``spare_g07_nand2``),
with the groups numbered from south to north and then west to east, and the
tie net of a group is ``spare_gNN_low``, named apart from the tie cell
because a net and a cell of one name stop sign-off's netlist reader. Every spare except the flip-flop has
dont_touch, and so has every tie net, so timing repair never resizes or
removes them. The flip-flops cannot have dont_touch, because the clock tree
could not connect them. They hang on leaves of the ``clk`` tree like any
register. They hold 0, are on no scan chain, and count as neither scan
flip-flops nor function cells in the area report.

Count and grid
~~~~~~~~~~~~~~

The spares are 1% of the 50,201 cells of synthesis. That is about 500 cells,
or 72 groups of seven, before the grid rounds the number. The core
(277.3 x 183.6 um) is divided into 10 columns by 7 rows of 27.7 x 26.2 um.
Each grid cell gets one group at the free point nearest its centre, at
least the 2 um macro halo away from every macro. A grid cell whose centre
lies on a macro therefore still gets a group, in the channel or strip
beside that macro. This gives 67 groups in L9. ECOs most often touch the
admission and scoreboard logic (``u_decide`` and ``u_scoreboard``, placed in L9
between x = 147.2 and 223.2 um and y = 46.0 and 142.4 um). Each inner grid
corner in that box that is free of macros gets one more group, which adds
8 in L9 and doubles the grid's density there. Legalization moves only the spares, by 0.21 um on average and at most
2.92 um in L9. On a trial placement with 79 groups the nearest group was
on average 8.8 um away inside that box and 11.5 um outside it, at most
17.8 and 33.2 um (Manhattan distance from any row site); that was not
measured again on L9.

Using a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~

An ECO that uses spares changes only metal and vias. No cell is added or
moved, and the base layers stay as they are.

1. Find the nearest free spare of the kind you need. Among the cells named
   ``spare_*_KIND``, take the one nearest the cells that it will join whose
   inputs are all still on its group's ``spare_gNN_low`` net. A spare that
   an earlier ECO used has its pins on other nets.
2. Clear dont_touch on that spare and on its tie net. A pin cannot be
   connected to or disconnected from a cell or net that has it.
3. Disconnect the inputs that you need from the tie net. Then connect them,
   and the output, to the nets of the change. Leave the unused inputs tied.
   For a mux, the select drives the inverter and A2, the inverter's output
   drives B2, and the data go to A1 and B1.
4. A spare flip-flop already takes its clock, so connect only D and QN.
   QN is inverted, and the group's inverter gives the true output. Leave SI
   and SE tied, so that the flip-flop stays off the scan chains.
5. Set dont_touch again on the tie net. Remove the wires of every net
   whose pins changed, between ``global_route -start_incremental`` and
   ``global_route -end_incremental``, and route them with
   ``detailed_route``.
