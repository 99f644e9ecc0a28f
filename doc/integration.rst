Barwing-COW integration notes
=============================

Barwing-COW is the copy-on-write snapshot redirector of one back-end channel
group. The storage virtualization controller carries eight instances of the
flat block ``barwing_cow``, one for each channel group. These notes give what
you need to place, clock, power, time and connect an instance. Each port,
register and field is specified in the Barwing-COW interface specification,
and the design behind them in the Barwing-COW specification.

Layout L13, which main builds, is a new layout from the RTL with release
2.1's fix of the remap log (review row R38) and the APB bridge mended at a
main reset (rows R46 and R47, runs/bridge_l12.rst). Its spare flip-flops
take gated clocks, and the leaves of its free-running clock tree have
buffers sized to their loads (runs/idle_l13.rst). It keeps L10's outline,
floorplan and pin placement, so the pin table below holds for it. Its
sign-offs are S18 at 1 GHz (setup +67.8 ps, hold +9.7 ps *(estimate)* at
FF, 54.54 mW) and S19 at 900 MHz (setup +178.8 ps), and its own checks O6 and I6 (skew
53.5 ps and insertion 309.2 ps at SS, idle block power 3.492 mW against
its 4 mW target). H6 is ``make handoff`` on L13. Release 2.1 was layout
L11, a functional ECO on L10 (runs/eco_l11.rst). The figures below are
L10's unless they name one of these runs.

Every figure below names the run that made it. Release 2.0 is layout L10, a
new layout from the RTL of commit ``9029f2e`` for the 1 GHz grade. The RTL
is that of release 1.2, from which release 2.0 started. From release 1.2 the
remap log holds admission while its memory drains, so that records leave at
one per cycle after a ``log_ready`` stall (see Contracts). For 1 GHz the
free list computes its next level ahead of the refill handshake, which
leaves its function the same cycle for cycle. One fix was made: the APB
bridge now catches every main reset on ``pclk`` in a reset synchronizer of
its own (review row R36, and the Barwing-COW specification, section Clocks,
resets and modes). L10 keeps the outline (281.88 x 187.92 um) and the pin
placement of release 1.2, and is clocked at 1 GHz (1.000 ns). Run S12 is its
whole sign-off at 1 GHz. A second configuration signs the same layout off at
900 MHz, with ``clk`` timed at 1.111 ns, in run S13 (see
runs/speed_grade.rst), so a 900 MHz chip may use it as well. Run O3 is the
project's own checks on L10 (clock report, area report, scan shift and the
others), I3 the idle-power check among them, and H4 is ``make handoff`` on
L10. The runs are listed in runs/README.rst. Figures marked *(estimate)*
rest on the SRAM views of the platform, which are abstract and characterized
at the typical corner only. The constraints take them with 10% more or less
on their delays and 10% more on their setup and hold checks.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) writes the views from the signed-off
database of L13 into build/handoff/, with manifest.txt, which gives the
commit and the checksum of every file. The hand-off is of the 1 GHz grade.
It reads the netlist, the SPEF and the generated constraints in a plain
timing session, and stops unless setup and hold agree with the 1 GHz
sign-off run within 2% of the period (20 ps of the 1,000 ps of ``clk``).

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
     - Final netlist of L13, with the clock tree, the hold buffers, the
       spare cells and the stitched scan chains
     - Taps and fillers, which have no logic
   * - ``barwing_cow.spef``
     - Parasitics of every net, extracted from L13
     - Variation of the wires between corners. The kit has one set of
       extraction rules, so this one SPEF serves every corner.
   * - ``barwing_cow_func.sdc``, ``barwing_cow_shift.sdc``
     - Standalone constraints of the two modes, generated from the
       signed-off database by scripts/handoff_sdc.tcl. The early and late
       clock arrival at the register of mean arrival, from which the port
       budgets count, is written as a number for each corner. Set
       ``barwing_cow_corner`` to ``slow``, ``typical`` or ``fast`` before
       reading the file, which stops with an error otherwise. ``clk`` is
       timed at 1,000 ps unless the Tcl variable ``CLK_PERIOD_PS`` or the
       environment variable of that name is set, so a 900 MHz chip reads
       the file with ``CLK_PERIOD_PS`` set to 1111.
     - The chip. Port budgets stand in for the paths outside, and each
       input is driven by a ``BUFx2_ASAP7_75t_L`` and each output loaded
       with 10 fF.
   * - ``barwing_cow_clock.rpt``
     - Clock report of L13: arrival range and skew at each corner, each SRAM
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
     - Commit, checksums of the layout files of L13 and of every view
     -

The views of a corner are at the kit's conditions: slow 0.63 V and 100 C,
typical 0.70 V and 25 C, fast 0.77 V and 0 C. The scan shift mode has
views at the slow and fast corners only.

Run H6 is ``make handoff`` on L13, compared with S18. Its plain timing
session clocked all 10,701 rising-edge registers in ``func``, and in each
of its four sessions (``func`` and ``shift``, slow and fast corner) its
worst setup and hold came within 9.5 ps of S18's.

.. list-table:: Plain timing of run H6 against sign-off S18 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup, H6
     - Setup, S18
     - Hold, H6
     - Hold, S18
   * - ``func`` slow
     - 58.3
     - 67.8
     - 31.0
     - 30.4
   * - ``func`` fast
     - 235.3
     - 233.2
     - 10.4
     - 9.7
   * - ``shift`` slow
     - 5,655.1
     - 5,658.2
     - 31.7
     - 30.4
   * - ``shift`` fast
     - 5,795.5
     - 5,796.9
     - 10.4
     - 9.7

The largest difference is setup in ``func`` at the slow corner, 9.5 ps
against the 20 ps that 2% of the 1 ns period allows. The check of the views
passed as well: the abstract is 281.880 x 187.920 um, the size of the die,
and the abstract and every timing view hold all 1,176 port bits of
the netlist. The ``barwing_cow.lef`` of H6 has the SHA-256 checksum
``7a1baf0eeb265a9321dba17aec7eb311bd309869077d8305158b939e7685bb09``,
which the hand-off manifests of releases 1.0, 1.1 and 1.2 give as well
(runs/README.rst, runs R2, R3 and R4). The abstract of L13 is therefore
identical to release 1.2's, and a chip that holds that ``barwing_cow.lef``
can keep it. Run R5, the release run of 2.0 from a clean checkout, wrote
the same views again from a layout equal to H4's: every file byte for
byte, except the clock report, which differs only in the folder names that
it prints, and the GDS, which is equal in every shape. Its manifest, with
the checksum of every file, is in runs/README.rst, section Release 2.0.

Placing an instance
-------------------

The die of ``barwing_cow`` is 281.88 x 187.92 um (run S12), which is 5,220
sites of 0.054 um by 696 rows of 0.27 um, so it fits the chip's site and
row grid when its origin is placed on that grid. The abstract states no
symmetry, so place every instance unrotated and unmirrored (R0). Its west
and east pins are on M4, a horizontal layer, and its north and south pins
on M5, a vertical one.

Pins
~~~~

Every signal pin lies on the die edge, at least 8.1 um from each corner. The
tables below were generated by scripts/pin_table.tcl from the DEF of layout
L7, release 1.1's layout, whose pins release 1.2 kept. You run the script
from the repository's root with
``openroad -no_init -exit scripts/pin_table.tcl``, and it reads
build/flow/7_eco.def, which is now L10's DEF. The tables were not generated
again from L10, but they hold for it unchanged. L10 is made in the same
outline by the same pin and grid scripts and settings (flow/pins.tcl,
flow/pdn.tcl and flow/settings.tcl, unchanged since L7), and its abstract,
which holds every pin, has the checksum of release 1.2's (run H4, see
Hand-off views). Positions are pin centres in micrometres from the lower
left corner of the die. A bus is listed from bit 0, and ``[0:127]`` means
bits 0 to 127 in that order along the edge.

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
M8 (flow/pdn.tcl). L10's grid is built by the same script in the same
outline, and its abstract, which holds the supply pins, equals release
1.2's (run H4), so the table of L7 below holds for L10.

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
the static drop with each net held ideal over its 13 M9 pin shapes (run S12),
so a chip grid that reaches fewer of them, or only their ends, adds drop
that the figures under Power do not contain. The M9 straps of each net
repeat every 21.6 um, so a chip grid of the same pitch meets all of them
when the instance's x position is chosen to match it.

Keep-outs and abutment
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing across an instance on those layers. Inside, signals are
routed on M2 to M7 and the clock tree on M4 to M7 (flow/settings.tcl). In
run S12 the signal nets have 92.7 mm of wire on M2, 181.8 mm on M3,
143.5 mm on M4, 207.2 mm on M5, 165.7 mm on M6 and 110.3 mm on M7
(901.2 mm in all), and none on M1, M8 or M9. Supplies use M1, M2 and M5 to
M9, so the block occupies every metal up to M9.

The block's rows start 2.16 um inside the outline, and the router uses that
margin. Along the west, east and south edges, which carry pins over nearly
their whole length, wires on M2 to M7 ran in the margin of L8, some within
0.1 um of the outline, so nothing may abut these edges. Leave a routing
channel in front of every pin span. Along the north edge of L8 the pins and
the wires in the margin lay between x = 134.6 and 190.8 um, and outside
that span the margin held only the ends of the M5 and M9 straps, 2.14 um
inside the outline. L10 was routed anew, and its margin was not measured,
so check L10's DEF before you place chip cells against its north outline.
No chip-level DRC has been run on an instance with neighbours.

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
     - 1 GHz (1.000 ns) from the chip's clock spine, at the pin in the
       middle of the south edge. A 900 MHz controller uses the same block
       with ``clk`` at 1.111 ns (see Hand-off views for the constraints).
       In ``shift`` it runs at 100 MHz.
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``, in both modes. The block
       holds the synchronizers for every crossing.
   * - ``rst_n``
     - Main reset, active low, asserted asynchronously. The block
       synchronizes its release, two ``clk`` edges after it rises. The APB
       bridge also catches it on ``pclk`` in a reset synchronizer of its
       own, so a main reset shorter than two ``pclk`` periods is never
       missed there.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously and released two
       ``pclk`` edges after it rises.

Either reset may be asserted alone. What each does is given in the
Barwing-COW interface specification, section Resets.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tree inside the block runs from the ``clk`` pin up the centre column, on
one level of clock gates, to 10,592 flip-flops (83 of them spare cells), and
through a gate of its own to each of the 16 SRAM clock pins, all at most
350 ps from the pin at every corner. Balance the chip's clock to the mean
arrival at the registers, because the port budgets count from it. These
means come from the ``clocks`` check of run S18, which takes each register
midway between its early and late arrival. The other figures come from the
clock report of layout L13 (run O6), which gives late arrivals with the
derates of the constraints, so every arrival there is later than the
midpoint that the mean takes for that register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Slow
     - Typical
     - Fast
   * - ``clk``, mean arrival at the registers (S18)
     - 251.1
     - 189.4
     - 154.9
   * - ``clk``, flip-flops, earliest to latest (O6)
     - 255.7 to 309.2
     - 190.3 to 229.5
     - 153.5 to 188.9
   * - ``clk``, skew across the flip-flops (O6)
     - 53.5
     - 39.2
     - 35.4
   * - ``clk``, SRAM clock pins, earliest to latest (O6)
     - 280.7 to 309.7 *(estimate)*
     - 208.2 to 236.8 *(estimate)*
     - 168.1 to 197.0 *(estimate)*
   * - ``pclk``, mean arrival at the registers (S18)
     - 83.7
     - 61.4
     - 48.8
   * - ``pclk``, 93 flip-flops, earliest to latest (O6)
     - 88.0 to 90.6
     - 64.2 to 66.5
     - 50.6 to 52.8

The port registers of ``clk`` lie within 19.3 ps of the mean (run S18,
limit 50 ps). The SRAM insertion delays are estimates, because the clock
pin's load comes from the SRAM views. Each SRAM is clocked through its own
gate, which makes it up to 8.1 ps later than the latest flip-flop at the
fast corner (run O6). The ``clocks`` check takes registers only, so the
SRAMs do not move the means above.

The excerpt below is the slow corner of the clock report of layout L13, run
O6 (build/flow/reports/clock_7_eco_slow.rpt, written by
scripts/clock_report.tcl through ``make clock-report``). Its arrivals are
late, with the derates of the constraints, measured from the edge at the
clock pin with extracted parasitics. Each corner has its own report,
build/flow/reports/clock_7_eco_CORNER.rpt, and the hand-off's
``barwing_cow_clock.rpt`` holds all three. The SRAM insertion delays and
gating slacks in them are estimates. The worst paths of the gates' enables
and of the SRAMs' outputs are in
build/flow/reports/clock_7_eco_CORNER_sram_paths.rpt.

::

    clk    10592 flip-flops  earliest  255.7 ps  u_scoreboard.g_entry[28].new_chunk_q[2]$_SDFFE_PP0P_/CLK
    clk                      latest    309.2 ps  u_bitmap.s3_bit_copy[0][5]$_SDFFE_PP0P_/CLK
    clk   skew   53.5 ps (limit 80)  insertion  309.2 ps (limit 350)

    pclk      93 flip-flops  earliest   88.0 ps  u_apb_bridge.u_main_reset_catch.stage1$_DFF_PN0_/CLK
    pclk                     latest     90.6 ps  u_apb_bridge.request_wdata[6]$_SDFFE_PP0P_/CLK
    pclk  skew    2.6 ps (limit 80)  insertion   90.6 ps (limit 350)

    SRAM clock pins
    pin                                          master               net                           insertion
    u_bitmap.g_bank[0].u_bank.u_macro/clk        fakeram_256x128      _012859_                       302.8 ps
    u_bitmap.g_bank[1].u_bank.u_macro/clk        fakeram_256x128      _012860_                       302.2 ps
    u_bitmap.g_bank[2].u_bank.u_macro/clk        fakeram_256x128      _012861_                       295.8 ps
    u_bitmap.g_bank[3].u_bank.u_macro/clk        fakeram_256x128      _012862_                       280.7 ps
    u_bitmap.g_bank[4].u_bank.u_macro/clk        fakeram_256x128      _012863_                       296.2 ps
    u_bitmap.g_bank[5].u_bank.u_macro/clk        fakeram_256x128      _012864_                       295.2 ps
    u_bitmap.g_bank[6].u_bank.u_macro/clk        fakeram_256x128      _012865_                       291.5 ps
    u_bitmap.g_bank[7].u_bank.u_macro/clk        fakeram_256x128      _012866_                       290.4 ps
    u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro/clk fakeram7_64x256      _012929_                       287.8 ps
    u_copy_engine.u_staging.gen_bank[1].u_sram.u_macro/clk fakeram7_64x256      _012930_                       287.8 ps
    u_copy_engine.u_staging.gen_bank[2].u_sram.u_macro/clk fakeram7_64x256      _012928_                       309.7 ps
    u_copy_engine.u_staging.gen_bank[3].u_sram.u_macro/clk fakeram7_64x256      _012927_                       309.2 ps
    u_free_list.g_bank[0].u_bank.u_macro/clk     fakeram7_256x32      _012920_                       289.5 ps
    u_free_list.g_bank[1].u_bank.u_macro/clk     fakeram7_256x32      _012921_                       289.2 ps
    u_lookup.u_table.u_macro/clk                 fakeram_256x64       _012858_                       292.6 ps
    u_remap_log.u_memory.u_macro/clk             fakeram7_128x64      _012887_                       292.9 ps

    SRAM clock gates
    Each SRAM's gate, the gate's clock arrival, the SRAM's insertion, the gate's enable net and the
    slack of that enable against the gate's clock (setup and hold, ps).

    SRAM                                                 gate master            gate in   SRAM in    setup     hold  enable net
    u_bitmap.g_bank[0].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       249.0     302.8    168.7    254.2  _047389_
    u_bitmap.g_bank[1].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       248.8     302.2    148.9    210.4  _047390_
    u_bitmap.g_bank[2].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       242.7     295.8    190.6    185.8  _047422_
    u_bitmap.g_bank[3].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       227.9     280.7    200.9    172.1  _047424_
    u_bitmap.g_bank[4].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       243.8     296.2    121.6    196.5  _047431_
    u_bitmap.g_bank[5].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       243.6     295.2    122.5    198.9  _047432_
    u_bitmap.g_bank[6].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       239.0     291.5    133.5    195.3  _047433_
    u_bitmap.g_bank[7].u_bank.u_macro                    ICGx5_ASAP7_75t_SL       238.8     290.4    150.1    187.2  _047426_
    u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro   ICGx5_ASAP7_75t_SL       235.5     287.8    378.3    200.6  _034668_
    u_copy_engine.u_staging.gen_bank[1].u_sram.u_macro   ICGx5_ASAP7_75t_SL       235.6     287.8    372.2    203.6  _034669_
    u_copy_engine.u_staging.gen_bank[2].u_sram.u_macro   ICGx5_ASAP7_75t_SL       255.2     309.7    356.3    218.2  net3533
    u_copy_engine.u_staging.gen_bank[3].u_sram.u_macro   ICGx5_ASAP7_75t_SL       255.0     309.2    357.2    195.0  net3532
    u_free_list.g_bank[0].u_bank.u_macro                 ICGx5_ASAP7_75t_SL       237.7     289.5    339.3    146.2  _043394_
    u_free_list.g_bank[1].u_bank.u_macro                 ICGx5_ASAP7_75t_SL       237.8     289.2    348.5    170.4  _036134_
    u_lookup.u_table.u_macro                             ICGx5_ASAP7_75t_SL       240.4     292.6    299.1    308.8  net2368
    u_remap_log.u_memory.u_macro                         ICGx5_ASAP7_75t_SL       239.0     292.9    405.6    200.3  _037264_

Clock gating
~~~~~~~~~~~~

The block has 90 clock gates on ``clk`` (clock report of layout L10, run
O3), all instantiated in the RTL and one level deep: 74 for registers and
one for each SRAM. A gated register sees the trunk buffers, its gate and a
leaf buffer. Each SRAM's gate (``ICGx5_ASAP7_75t_SL``) stands 2 um outside
the SRAM's pin edge, hangs on the net that drives the nearest ungated
register leaf buffer, and drives the SRAM's clock pin alone, so an SRAM sees
the trunk buffers and its gate. Its enable is the SRAM's chip enable, so the
SRAM takes a clock edge only in a cycle in which it is read or written; each
wrapper asserts that rule in simulation. The 93 flip-flops on ``pclk`` are
not gated. Neither is ``u_remap_log.draining``, which holds admission while
the log's memory drains. The 83 spare flip-flops hang behind the gates of
the registers nearest them (see Spare cells). Every gate's test enable is
``scan_en``, so every gate is open in ``shift``. Most enables are also high
while the main reset is asserted, so that the registers behind them take
their synchronous reset. The fan-out is that of each gate, as the report
gives it. In L13 each spare flip-flop adds one to the fan-out of the gate
that it hangs behind (see Spare cells).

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
     - 85
     - ``clk`` side of the APB bridge
     - A request up, an access in progress, a main reset still to be
       served, or the handshake settling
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
hold uncertainty, and ``clk`` at 1,000 ps (run S12). The 900 MHz
configuration times the same layout with ``clk`` at 1,111 ps (run S13, see
runs/speed_grade.rst). With the timing views, the chip times only the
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
   and ``pclk`` through two-flop synchronizers, and the address and data are
   held stable while the request is up (86 crossings in run S12, those of
   the resets among them). Each direction is bounded by
   ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with
   ``set_false_path -hold`` (constraints/barwing_cow_func.sdc). The bound is
   the constraints' ``clk_period``, so it follows the period: 1,000 ps at
   1 GHz, and 1,111 ps when ``CLK_PERIOD_PS`` is set to 1111. The timing
   views hold no path between ``clk`` and ``pclk``: apart from ``rst_n``
   (see Asynchronous resets), no pin has arcs to both clocks, and the
   exceptions are left out of the views, as the writer warns for each. With
   the views the chip needs nothing for the crossing, but must keep the
   clocks that drive ``clk`` and ``pclk`` asynchronous. If you time the
   block flat, keep these exceptions but narrow them to each instance,
   because the generated constraints write them from clock to clock, and at
   the chip that would also catch paths of your own between the clocks that
   drive ``clk`` and ``pclk``. Never replace them with clock groups, which
   would leave the crossing unbounded.

Asynchronous resets
   ``rst_n`` goes to the main reset synchronizer (``u_main_reset``) on
   ``clk`` and to the APB bridge's catch
   (``u_apb_bridge.u_main_reset_catch``) on ``pclk``, and ``presetn`` to
   ``u_apb_reset`` on ``pclk``. The block bounds each reset from its pin
   with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and no
   hold check. Like the crossing's, the bound follows ``clk_period``:
   1,000 ps at 1 GHz and 1,111 ps with ``CLK_PERIOD_PS`` at 1111. The path
   from ``rst_n`` to ``u_main_reset`` met it with 922.5 ps to spare at the
   slow corner (run S12). Give the path from each reset's source in the chip
   to the pin the same kind of bound, less what the block uses, and no hold
   check. The views hold a setup arc from each reset pin to the clock of its
   synchronizer, which is the synchronizer's recovery check with the clock
   latency counted, and neither the bound nor a hold or removal arc. Whether
   L10's views also hold an arc from ``rst_n`` to ``pclk``, for the bridge's
   catch, was not checked. At assertion, every ready and valid output of the
   ``clk`` domain falls at once, without a clock edge. The timing views hold
   no arc from ``rst_n`` to these outputs, so that fall is not timed at the
   chip, and a partner that is not reset with ``rst_n`` sees it as an
   asynchronous change.

Scan shift
   In ``shift`` both clocks run at 100 MHz with ``scan_en`` at 1. The scan
   inputs and outputs of chains 0 to 14 are on ``clk`` and those of chain
   15 on ``pclk``, each with 2 ns in and out in ``shift`` and 400 ps on
   ``clk`` and 4 ns on ``pclk`` in ``func``. Use the ``shift`` views or
   constraints for the chip's scan paths. Note that OpenSTA passes no
   rising edge through the kit's clock gate (``ICGx1_ASAP7_75t_L``) while
   its test enable is held at 1, so with ``scan_en`` at 1 and the kit's
   Liberty it leaves most registers behind the 74 register gates, and the
   SRAMs behind their 16, untimed (407 of the 10,693 rising-edge registers
   are clocked in the ``shift`` sessions of run H4). Sign-off times them.
   The hand-off check therefore fails on an untimed register only in
   ``func``, and prints a note for ``shift``. A timer that does not treat
   the gate so must time every register in ``shift``.

Parasitics
   The kit has one set of extraction rules, so the one SPEF is used at
   every corner, as it was at sign-off (166.5 pF of wire capacitance at the
   slow and the fast corner, run S12). Wire variation between corners is
   therefore not modelled, neither in the SPEF nor in the timing views.

SRAM paths
   The SRAM views are typical only, so the constraints derate their delays
   by 10% either way and their setup and hold checks by 10%. Slack on a
   path that starts or ends at an SRAM is therefore an estimate. The worst
   setup path of run S12, +36.1 ps in ``func`` at the slow corner, runs from
   ``axi_wready`` into the copy engine's skid counter
   (``u_copy_engine.skid_count[1]``) and touches no SRAM, so every path at
   an SRAM keeps at least that much. The worst hold path, +10.2 ps
   *(estimate)* at the fast corner, ends at an SRAM: it runs from
   ``u_copy_engine.rdata_q[110]`` to the write data of staging buffer 3.
   The worst at the slow corner, +33.6 ps from
   ``u_copy_engine.slot_mask[0][1]`` to a scan input in the copy engine,
   touches no SRAM. The SRAMs' own gates are timed like registers: their
   enables keep at least +122.2 ps of setup at the slow corner and
   +59.8 ps of hold at the fast corner against the gates' clocks (clock
   report of layout L10, run O3) *(estimate)*.

Power
-----

The block draws from ``VDD`` and ``VSS`` only. Run S12 measured 54.85 mW
*(estimate)* over the whole workload run of the testbench (13.91 us with
``clk`` at 1 GHz, busy and idle phases together) at the typical corner, with
extracted wires. Of this, 8.55 mW is in the standard cells (2.44 mW in the
clock tree, 3.04 mW in the flip-flops, 3.07 mW in the logic) and 46.30 mW
*(estimate)* in the SRAMs: what their views give, about 6.3 mW, plus the
2.5 mW for each active SRAM that the requirements take for the static drop.
At 0.70 V that is about 78 mA for each instance, and 439 mW *(estimate)* for
the eight. Power with ``clk`` at 1.111 ns was not measured on L10. Each SRAM
takes a clock edge only when it is accessed. How often each one is clocked
in the workload (scripts/sram_clock_share.py) was measured on L8 and not on
L10. The log's consumer is always ready in the workload, so the remap log's
memory takes no edge there. Under a consumer that stalls, the log's memory
is clocked for every record written into it and, during a drain, in every
cycle until it is empty (see Contracts), so the block then draws more than
the workload figure.

The idle-power check of run I3, on L10, compares the workload's busy and
idle windows at the typical corner. The standard cells draw 16.54 mW busy
and 1.87 mW with the clocks running and no commands, which is 11.31% of busy
(limit 15%). Most of the idle figure is the clock tree up to the gates
(1.37 mW). With every SRAM gate closed, the SRAMs draw 2.06 mW idle
*(estimate)*, all of it the leakage of their views, so an idle instance
draws 3.93 mW *(estimate)* and the eight 31.5 mW. The SRAMs' idle target of
2 mW is missed by that leakage, which no gating lowers
(runs/idle_power.rst), and stands listed in the README. The block's idle
target of 4 mW is met.

The static IR drop of run S12, at the workload power, is 1.21% (8.5 mV) on
``VDD`` and 1.02% (7.1 mV) on ``VSS`` *(estimate)*, both worst at the
remap log's memory on the north edge, measured from ideal supplies on the
13 M9 pin shapes of each net. The drop counts the SRAM power above, so it
is an estimate as well. The drop of the chip's grid up to the block's pins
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
   redirects, later records go into the memory. The block drains it at one
   record per cycle once you take records again. A consumer that takes
   records in two cycles in a row but not in every cycle starts a drain
   whenever the head fills, and can then get fewer records per cycle than
   one that takes a record every other cycle. Releases before 1.2 let
   records leave at about one in two cycles (0.4766 records per cycle after
   a stall of two cycles, run B1). While the memory drains, the block admits
   no new redirect. A write that needs one waits in the wait queue and is
   counted in ``CNT_STALLS``, and reads and in-place writes pass until the
   four wait places are taken. A drain starts only after a record has been
   taken in two cycles in a row, so a consumer that takes at most one record
   in two cycles starts none. Such a consumer sets the record rate, as
   before release 1.2, and once the scoreboard is full it also sets the rate
   at which a redirect stream is decided. During a drain the log's memory
   takes a clock edge in every cycle, where it took none in the workload.
   The ``log_drain`` run of the testbench in S12 offered a whole-chunk
   redirect in every cycle:

   .. list-table:: Remap log after ``log_ready`` stalls, run S12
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
   read burst within 120 cycles of its address (120 ns at 1 GHz) and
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
   back-end that every write it has taken is complete. A piece that waits
   on a copy stopped by an error keeps ``DRAINED`` low until
   ``COPY_ERR_CMD``, so answer ``COPY_ERR`` while you wait.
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
``pclk``, which hold 10,596 flip-flops in all. Every flip-flop is on a
chain except the two stages of each of the three reset synchronizers
(``u_main_reset``, ``u_apb_reset`` and the APB bridge's
``u_main_reset_catch``) and the 83 spare flip-flops (see Spare cells). Each
scan flip-flop gives only an inverted output, and the chains also pass
inverting buffers, so whether a chain delivers its pattern inverted depends
on the whole chain. The scan shift check of run O3 (layout L10) traced each
chain (build/scan/7_eco/chains.rpt) and shifted patterns through every
chain in simulation without a mismatch:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flip-flops each
     - Output
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 700
     - true
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 701
     - inverted
   * - 15
     - ``pclk``
     - 89
     - inverted

Hold ``scan_en`` at 0 in functional operation. Shift runs at 100 MHz on
both clocks with ``scan_en`` at 1, as the ``shift`` constraints give.

Spare cells
-----------

Layout L13 contains 83 groups of spare cells for metal-only ECOs, 581 cells
in all, of 69.0 um2 (area report of run O6). They are added after placement
by flow/spares.tcl. Each group holds seven LVT cells, and its tie cell
drives every input of the group:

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
     - CLK on the gated clock of the nearest register, D, SI and SE tied
       low, QN open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - L drives the group's tie net

Every spare is named ``spare_gNN_KIND`` (for example ``spare_g07_nand2``),
with the groups numbered from south to north and then west to east, and the
tie net of a group is ``spare_gNN_low``, named apart from the tie cell
because a net and a cell of one name stop sign-off's netlist reader. Every spare except the flip-flop has
dont_touch, and so has every tie net, so timing repair never resizes or
removes them. The flip-flops cannot have dont_touch, because the clock tree
could not connect them. Each takes the gated clock of the register nearest
it, among the 74 clock gates of ``clk`` that clock registers alone, so it
is timed and balanced as a register behind that gate, and takes no edge
while the gate is shut, as every gate is while the block idles. The
farthest stands 51.0 um from a register of its gate in L13. They hold 0, are on no scan chain, and count as neither scan
flip-flops nor function cells in the area report.

Count and grid
~~~~~~~~~~~~~~

The spares are meant to be about 1% of the cells of synthesis. For the
50,405 cells of L13's synthesis that is about 504 cells, or 72 groups of
seven, before the grid rounds the number. The core (277.3 x 183.6 um) is
divided into 10 columns by 7 rows of 27.7 x 26.2 um. Each grid cell that
has a free point, at least the 2 um macro halo away from every macro, gets
one group at the free point nearest its centre. A grid cell whose centre
lies on a macro therefore still gets a group, in the channel or strip
beside that macro. This gives 67 groups in L13. ECOs most often touch the
admission and scoreboard logic (``u_decide`` and ``u_scoreboard``, placed
in L13 between x = 137.5 and 227.8 um and y = 45.8 and 140.0 um). Each
inner grid corner in that box that is free of macros gets one more group,
which adds 16 in L13 and doubles the grid's density there. Legalization
moves only the spares, by 0.24 um on average and at most 3.08 um in L13.
On a trial placement with 79 groups the nearest group was on average
8.8 um away inside that box and 11.5 um outside it, at most 17.8 and
33.2 um (Manhattan distance from any row site). That was not measured
again on a later layout.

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
4. A spare flip-flop takes the gated clock of a nearby register. If the
   change needs that clock, connect only D and QN. If it needs another,
   move CLK to a leaf net of that clock near the spare, since a new
   register clocked behind an unrelated enable takes only some edges.
   QN is inverted, and the group's inverter gives the true output. Leave SI
   and SE tied, so that the flip-flop stays off the scan chains.
5. Set dont_touch again on the tie net. Remove the wires of every net
   whose pins changed, between ``global_route -start_incremental`` and
   ``global_route -end_incremental``, and route them with
   ``detailed_route``.

The ECO of release 2.1 used no spare. It needs ``log_ready`` one gate from
each of the eight write-pointer bits, and each group holds one AO22, so the
eight groups nearest the pointer lie 25 to 75 um from it. The forms built
from spares missed setup by 202 to 496 ps (runs E11 to E13), and the ECO
adds 15 cells instead. All 525 spares were still free in L11, and all
581 of L13 are free.
