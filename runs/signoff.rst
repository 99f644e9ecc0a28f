Sign-off of layout L3 (run S2)
==============================

Run S2 is the whole ``signoff run signoff/barwing_cow.toml --record`` on
layout L3 (commit ``fd9b98c``), in both modes, ``func`` and ``shift``, at the
slow, typical and fast corners. The lines below are copied from its console
output and its report (build/signoff/barwing_cow/report.json). It took 25
minutes.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 97 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    6 of 6 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  bench        15 of 15 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 483 s
    PASS  rtl          6 of 6 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 528 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  corners      11 of 11 items passed, 531 s
    PASS  slack        42 of 42 items passed, 532 s
    PASS  macros       23 of 23 items passed, 752 s
    PASS  routing      6 of 6 items passed, 758 s
    PASS  gatesim      22 of 22 items passed, 804 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  power        4 of 4 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  clocks       16 of 16 items passed, 1478 s
    PASS  constrained  19 of 19 items passed, 1478 s
    PASS  exceptions   3 of 3 items passed, 1478 s
    PASS  sdc          21 of 21 items passed, 1479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, from the report's items:

::

    setup/func/SS   pass 0.083736 ns (at least 0), u_free_list.level[4]$_SDFF_PP0_/QN to u_bitmap.g_bank[7].u_bank.u_macro/addr_in[4]
    hold/func/SS    pass 0.029301 ns (at least 0), u_bitmap.g_buffer[6].word_q[31]$_SDFFE_PP0P_/QN to u_regs.plan_first$_DFFE_PP_/SI
    hold/func/FF    pass 0.009254 ns (at least 0), u_copy_engine.rdata_q[0]$_DFF_P_/QN to u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro/wd_in[0]
    setup/shift/SS  pass 5.5896 ns (at least 0), apb_psel to u_apb_bridge.request_wdata[22]$_SDFFE_PP0P_/D
    hold/shift/FF   pass 0.009254 ns (at least 0), u_copy_engine.rdata_q[0]$_DFF_P_/QN to u_copy_engine.u_staging.gen_bank[0].u_sram.u_macro/wd_in[0]
    port_skew/func/SS/clk pass 0.02557 ns (at most 0.05555), u_regs.row_data[277]$_DFF_P_/CLK at 0.2726, mean 0.247; 0 of 1283 port registers over

Static drop, coverage, mutants, DRC and LVS:

::

    drop/VDD   pass 2.321 % (at most 3), 16.2 mV at u_remap_log.u_memory.u_macro (182.456, 174.96)
    drop/VSS   pass 1.9559 % (at most 3), 13.7 mV at u_remap_log.u_memory.u_macro (182.456, 174.576)
    lines      pass 99.741 % (at least 90), 1542 of 1546 covered
    branches   pass 98.992 % (at least 90), 589 of 595 covered
    all        pass 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    control    pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    deck       pass ran 258 rules
    shorts     pass 0 shorts
    opens      pass 0 of 69556 nets open
    total      pass 91.08 mW on the run test=workload,seed=1, mode func, corner TT

.. list-table:: Worst slack by mode
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
     - Hold WNS, SS
   * - ``func``
     - +83.7 ps
     - 0
     - +9.3 ps
     - +29.3 ps
   * - ``shift``
     - +5,589.6 ps
     - 0
     - +9.3 ps
     - +29.3 ps

``frozen``, ``levels`` and ``faults`` have nothing to judge in this design
(no ECO configuration, no hardened block, no project-specific fault).
``antenna`` is not applicable to the kit, and ``rebuilt`` has no committed
view to compare. ``record`` wrote the run's 28 figures to runs/signoff.csv,
which later runs are held to.

The sign-off before it, S1 on layout L2 (commit ``8d76ab3``), passed 27
checks and failed the static drop on ``VDD`` (3.32%) and ``record``, which
had no runs/signoff.csv yet. Its drop is taken up in ir_drop.rst.

The project's own checks on L3 passed but one. The idle-power check fails
(32.6% against 15%) and stands in signoff/pending.
