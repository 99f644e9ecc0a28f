Sign-off of layout L4 (run S3)
==============================

Run S3 is the whole ``signoff run signoff/barwing_cow.toml --record`` on
layout L4 (commit ``ae3f3c2``), in both modes, ``func`` and ``shift``, at the
slow, typical and fast corners. The lines below are copied from its console
output and its report (build/signoff/barwing_cow/report.json). It took 28
minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 96 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  crossings    6 of 6 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  bench        15 of 15 items passed, 344 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  grid         7 of 7 items passed, 386 s
    PASS  electrical   13 of 13 items passed, 474 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  slack        42 of 42 items passed, 478 s
    PASS  corners      11 of 11 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 598 s
    PASS  gatesim      22 of 22 items passed, 768 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  power        4 of 4 items passed, 874 s
    PASS  macros       23 of 23 items passed, 875 s
    PASS  routing      6 of 6 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  exceptions   3 of 3 items passed, 1650 s
    PASS  clocks       16 of 16 items passed, 1650 s
    PASS  constrained  19 of 19 items passed, 1650 s
    PASS  sdc          21 of 21 items passed, 1651 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, from the report's items:

::

    setup/func/SS   pass 0.083256 ns (at least 0), axi_wready to u_copy_engine.skid_count[1]$_SDFF_PP0_/D
    hold/func/SS    pass 0.027931 ns (at least 0), apb_pwdata[30] to u_apb_bridge.request_wdata[30]$_SDFFE_PP0P_/D
    hold/func/FF    pass 0.008704 ns (at least 0), apb_pwdata[30] to u_apb_bridge.request_wdata[30]$_SDFFE_PP0P_/D
    setup/shift/SS  pass 5.5867 ns (at least 0), apb_psel to u_apb_bridge.request_wdata[7]$_SDFFE_PP0P_/D
    hold/shift/FF   pass 0.008704 ns (at least 0), apb_pwdata[30] to u_apb_bridge.request_wdata[30]$_SDFFE_PP0P_/D
    port_skew/func/SS/clk pass 0.032484 ns (at most 0.05555), u_regs.row_data[173]$_DFF_P_/CLK at 0.2817, mean 0.2492; 0 of 1284 port registers over

None of these worst paths starts or ends at an SRAM, so the slack figures of
S3 do not rest on the SRAM views.

Static drop, coverage, mutants, DRC, LVS and power. The drop and the power
count the SRAMs' power from their views and the 2.5 mW taken for each, so
both are estimates:

::

    drop/VDD   pass 2.3011 % (at most 3), 16.1 mV at u_remap_log.u_memory.u_macro (182.456, 174.96)
    drop/VSS   pass 1.9423 % (at most 3), 13.6 mV at u_remap_log.u_memory.u_macro (182.456, 174.576)
    lines      pass 99.742 % (at least 90), 1548 of 1552 covered
    branches   pass 98.831 % (at least 90), 592 of 599 covered
    all        pass 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control    pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    deck       pass ran 258 rules
    shorts     pass 0 shorts
    opens      pass 0 of 68476 nets open
    total      pass 88.6 mW on the run test=workload,seed=1, mode func, corner TT

.. list-table:: Worst slack by mode
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
     - Hold WNS, SS
   * - ``func``
     - +83.3 ps
     - 0
     - +8.7 ps
     - +27.9 ps
   * - ``shift``
     - +5,586.7 ps
     - 0
     - +8.7 ps
     - +27.9 ps

``frozen``, ``levels`` and ``faults`` have nothing to judge in this design
(no ECO configuration, no hardened block, no project-specific fault).
``antenna`` is not applicable to the kit, and ``rebuilt`` has no committed
view to compare. ``record`` wrote the run's 28 figures to runs/signoff.csv,
which later runs are held to.

The two mutants that survive are 22 (the copy engine's read-valid register
without its reset) and 96 (a free scoreboard entry's new-chunk register
loaded on every insert). Both are argued in the README to be equivalent at
the ports.

Earlier runs
------------

Run S2, on layout L3 (commit ``fd9b98c``), gave SIGNOFF PASS as well, with
+83.7 ps *(estimate)* of setup, into a bitmap bank's address, and +9.3 ps
*(estimate)* of hold, into a staging bank's write data. The idle-power check
then failed on L3 at 32.6% (idle_power.rst), which led to the clock gates of
L4. Run S1, on layout L2 (commit ``8d76ab3``), passed 27 checks and failed
the static drop on ``VDD`` (3.32% *(estimate)*) and ``record``, which had no
runs/signoff.csv yet (ir_drop.rst).
