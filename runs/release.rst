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
