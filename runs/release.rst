Release bars and the outline goals (runs S4 and S5)
===================================================

The locked limits gained the outline fixed at RTL freeze as three goals:
a die area of at most 52,971 um2, a width of 281.87 to 281.89 um and a
height of 187.91 to 187.93 um. The locked file was copied into the project
first (commit ``01e84ae``), so the ``lock`` check holds it.

Outline goals on layout L4 (run S4)
-----------------------------------

Run S4 is the whole ``signoff run signoff/barwing_cow.toml`` on layout L4, at
commit ``01e84ae`` with the new file. It gives SIGNOFF PASS, and ``goals`` passes its five
goals, which it reports as seven items because a goal with both bounds is
judged at each. No figure moved against runs/signoff.csv, so the record was
not written again.

::

    goals: bench_chunk_decisions_per_cycle  1 (at least 0.98)
    goals: bench_copy_beats_per_cycle       1 (at least 0.98)
    goals: die_area_um2                     52971 (at most 52971)
    goals: die_width_um/min                 281.88 (at least 281.87)
    goals: die_width_um/max                 281.88 (at most 281.89)
    goals: die_height_um/min                187.92 (at least 187.91)
    goals: die_height_um/max                187.92 (at most 187.93)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die is 281.88 x 187.92 um, 52,970.9 um2. The report rounds the area to
52,971 um2, which is the bound.

Release bars on layout L4 (run S5)
----------------------------------

Run S5 is ``signoff run signoff/barwing_cow.toml --release`` on the same
layout, commit ``ad091cb``. It runs every check and lets nothing stand
open. Nothing failed, so no class needed a fix. Its last lines:

::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS barwing_cow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that are not applicable stay so under the release bars.
The kit has no antenna rules, the block has no hardened sub-block, and the
configuration lists no frozen view, no rebuilt view and no planted fault of
its own.

Targets and results of release 1.2
==================================

This was the README's targets table while release 1.2 was the latest
release. It is kept here unchanged; ``git checkout v1.2`` gives it in its
place.

Every figure comes from the run named beside it, on layout L8, the
functional ECO of release 1.2 on layout L7 (RTL and bench patches and ECO
stage of commit ``65e5ef5``, on L7's RTL of ``cada931`` and flow of
``8827e75``), whose whole sign-off is run S9. The runs are listed in
runs/README.rst. Figures marked
*(estimate)* rest on the SRAM views of the platform, which are
characterized at the typical corner only and derated by 10% in the
constraints: the SRAM insertion delays and gating slacks, the hold-buffer
share, the static drop, the SRAMs' power and every power figure that counts
it, and the setup figure, whose worst path in S9 ends at an SRAM's address
pin. The hold figure is not an estimate: its worst path runs from a port to
a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 28 22 32 18

   * - Target
     - Required
     - Measured
     - Run
   * - Standard cells
     - about 50,000
     - 49,892 after synthesis of release 1.2's RTL; the layout keeps L7's
       netlist (50,201 after synthesis) and adds 30 cells
     - S9, L8
   * - Clock ``clk``, setup at SS (0.63 V, 100 C)
     - 900 MHz, 35 ps uncertainty
     - WNS +52.7 ps *(estimate)*, TNS 0 in ``func``; +5.63 ns in ``shift``
       at 100 MHz
     - S9
   * - Hold at FF and SS
     - 8 ps uncertainty
     - WNS +8.8 ps at FF and +27.3 ps at SS, in both modes
     - S9
   * - Chunk decisions per cycle (``chunk_decisions_per_cycle``)
     - 1, at least 0.98
     - 1.0000
     - S9, bench run ``workload``
   * - Copy beats per cycle (``copy_beats_per_cycle``)
     - 1, at least 0.98
     - 1.0000
     - S9, bench run ``workload``
   * - Command accepted to redirected command issued
     - at most 8 cycles
     - 7 cycles
     - S9, bench run ``ordering``
   * - Remap-log drain after a ``log_ready`` stall
       (``log_drain_records_per_cycle``), release 1.2's own target
     - at least 0.90 records per cycle
     - 0.9609 (0.4766 in release 1.1)
     - S9 goals, bench run ``log_drain`` (B2)
   * - Records and decisions after a full log is released
       (``log_full_release_records_per_cycle``, ``_decisions_``), release
       1.2's own targets
     - at least 0.90 each
     - 0.9805 and 0.9355 (0.502 and 0.498 in release 1.1)
     - S9 goals, B2
   * - Slow log consumers, release 1.2's own check
     - one cycle in four as before (0.25); at least 90% of the consumer's
       rate at one in two and one in three
     - 0.2500; 0.4746 and 0.3340
     - S9, B2
   * - Port budgets (commands, AXI4, free list, log, APB)
     - as the locked limits give
     - met in both modes
     - S9
   * - Outline
     - 3:2, 52% starting utilization, fixed at RTL freeze; die at most
       52,971 um2, 281.87 to 281.89 um wide, 187.91 to 187.93 um high
     - 281.88 x 187.92 um die (52,970.9 um2), 51.8% at the start, 56.1% at
       the end; outline, pins, placement and clock tree held to L7's
     - L8, S9 goals and ``frozen``
   * - Clock port
     - middle of the south edge
     - at x = 140.94 um of 281.88
     - L8, floorplan check
   * - Routing layers
     - M1 to M7, M8 and M9 for power
     - signals on M2 to M7, 0 router violations, DRC clean
     - L8, S9
   * - Static IR drop
     - at most 3% per rail
     - 1.21% on ``VDD``, 1.02% on ``VSS`` *(estimate)*
     - S9
   * - Workload power, typical corner
     - stated
     - 53.4 mW, 46.0 mW of it in the SRAMs *(estimate)*
     - S9
   * - SRAM power on the workload (``macro_power_mw``, with the limits'
       2.5 mW for each SRAM)
     - at most 60 mW
     - 46.0 mW *(estimate)*
     - S9 goals
   * - Clock skew across all flip-flops
     - at most 80 ps
     - 48.9 ps SS, 45.2 ps TT, 42.3 ps FF
     - L8, clock report (O2)
   * - Insertion delay to every flip-flop and SRAM clock pin
     - at most 350 ps
     - 307.0 ps (flip-flops) and 332.3 ps *(estimate)* (SRAMs) at SS
     - L8, clock report (O2)
   * - SRAM clock gates
     - every SRAM clock gated by its access
     - 16 gates, each enabled by its SRAM's chip enable; enables at least
       +174.9 ps setup at SS and +65.2 ps hold at FF against the gate's
       clock *(estimate)*
     - L8, clock report (O2)
   * - Hold buffers
     - under 10% of standard-cell area
     - 7.77% *(estimate)*
     - L8, area report (O2)
   * - SLVT cells
     - at most 25% of cells
     - 0.41%
     - L8, area report (O2)
   * - Idle standard-cell power
     - at most 15% of full load
     - 9.64% (1.364 of 14.152 mW)
     - I2, idle-power check
   * - Idle SRAM power
     - at most 2 mW
     - **missed**: 2.062 mW *(estimate)*, all of it the views' leakage;
       listed in tb/pending
     - I2, idle-power check
   * - Idle block power, standard cells and SRAMs
     - at most 4 mW
     - 3.426 mW *(estimate)*
     - I2, idle-power check
   * - Scan
     - full scan, 16 chains
     - 10,594 flip-flops on 15 chains on ``clk`` and one on ``pclk``, all shift
     - O2, scan shift check
   * - Coverage of the RTL by the bench
     - 90% of lines and branches
     - 99.7% of lines, 98.8% of branches
     - S9, R4
   * - Mutants caught
     - at least 85%
     - 96.7% (29 of 30), control draw 95% (19 of 20), after the bench's
       drain check; S9, before it, caught 18 of 20 in the control draw
     - R4
