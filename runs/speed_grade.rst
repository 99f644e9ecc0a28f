1 GHz speed grade
=================

Release 2.0 closes the block at 1.000 ns at the slow corner as a new layout
from RTL, in release 1.2's outline and pin placement. The runs below were
made on 2026-12-23 with the drain hold of release 1.2 in rtl/ and tb/, and
with the sign-off constraints' main clock at 1000 ps. Slack is in ps, at
SS, in ``func``, with OCV derates and 35 ps of uncertainty.

Why the routed result was not predicted
---------------------------------------

In layouts L5 to L8 the flow's slack fell about 180 ps from the repaired
tree stage to global route, and repair after routing won it back. Run C1
timed L7's tree-stage database on Steiner wires and then on a global route,
in one session: worst slack went from +28.7 ps to -252.1 ps. The two
estimates share the layers' RC, so the cause is length, not RC. On the
worst path, a two-pin net whose pins stand 40 um apart read 7.0 fF on the
Steiner tree and was routed 78 um long, mostly on M6 and M7 (14.9 fF); a
net of 13 loads read 8.2 fF and was routed 133 um long (27.4 fF). These are
nets that cross the bitmap array, where the banks block M1 to M4 and where
the router's crowded places lie: the 12 um channels between banks, whose
M4 pin edges face each other (``check_routability`` found 835 crowded
gcells, the worst at x = 57 to 67 um and x = 109 to 114 um). Steiner trees
see none of it. The clock wire estimate was not the cause: the trunk is
priced on its routing layers in both estimates, and the SRAM pins' view is
the same in the flow and in sign-off.

Two more effects appeared once the repairs read global routes:

- The router takes the nets that the timer finds critical first. On its
  first call in a session those slacks come from Steiner wires; a second
  call, after the first call's routes were estimated, read trial T3's
  tree-stage database at -44.4 ps against -230.9 ps for the first (run G1).
- Repair between ``global_route -start_incremental`` and
  ``-end_incremental`` patches routes that a new route of the same cells
  does not reproduce: trial T2's tree-stage database read +48.8 ps after
  such a repair and -9.3 ps on a new route (run G1).

The fix is in the flow: placement and the tree stage repair and report on
global routes, and every stage routes globally twice before it reads
slack (``route_globally`` in flow/session.tcl). Each stage also writes
every endpoint within 200 ps of failing, and scripts/correlation.py
follows sign-off's worst endpoints through them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - T1
     - Synthesis at 1.000 ns (50,232 cells) and the placement stage of
       release 1.2, Steiner wires, no setup repair
     - -61.3 ps; ``fl_valid`` through the free list's level adder (a chain
       of nine full adders) to ``fl_ready`` and ``level[9:8]``, and the
       bitmap's bit select to ``owned``
   * - T2
     - The free list counts its level both ways ahead of the handshake, so
       that ``fl_valid`` and ``pop`` only select; placement repairs setup on
       one global route; the tree stage repairs on one global route
     - placement -257.3 ps before repair, +83.5 after; tree +3.6 on its
       patched routes; route stage -138.3 on a new route, +46.1 repaired
   * - T3
     - Tree stage judged on a new global route after each of three repair
       rounds
     - rounds -59.9, -119.6, -34.3, end -73.6; route stage -248.3, repaired
       +27.2; extracted +25.7. Does not converge.
   * - T3b
     - T3 with routability-driven global placement
     - placement identical to T3 (the placer found no congestion to act
       on); dropped
   * - T4
     - Two global routes in every stage (the fix above)
     - placement +73.3; tree on Steiner wires +13.4, on global routes
       -20.6, repaired +6.5; route stage -20.5, repaired +39.5;
       extracted +33.0. Sign-off ``--only slack,electrical``: pass, setup
       +40.6 ps *(estimate)*, hold +11.8 ps
   * - L9
     - T4 with 525 spare cells (flow/spares.tcl)
     - tree on global routes -14.1, repaired +38.9; route stage -44.8,
       repaired +30.9; extracted +46.6; after the timing ECO +45.4, hold
       at FF +10.9 (flow)

The worst paths at 1 GHz, by class, on T1's placement and T4's sign-off:

- ``fl_valid`` into the free list's level adder (450 ps outside the
  block): -61.3 ps in T1, shortened in the RTL as above; +45.4 ps at
  ``fl_ready`` after L9's timing ECO, the flow's worst endpoint there.
- The bitmap's bit select from ``s3_bit_copy`` through the 128-to-1 read
  mux of each bank to ``owned``: -56.5 ps in T1, -248.3 ps on T3's first
  route, where its wires across the array detoured; closed by repair once
  the repairs read global routes.
- The free list's level through admission to a bitmap bank's address, and
  the bank's clock gate enable: T4's worst in sign-off (+40.6 ps at
  ``u_bitmap.g_bank[1]`` ``addr_in[5]``, +48.6 ps at its gate's ENA).
- ``u_regs`` maintenance registers into the banks' write data: -42.5 ps
  in T3, met after repair.
- ``axi_wready`` into the copy engine's skid counter (550 ps outside):
  +52.6 ps after L9's timing ECO.

Layout L10 and the correlation
------------------------------

L10 is L9 with the bridge's main-reset catch (review row R36), from commit
``9029f2e``: synthesis 50,492 cells, 10,602 of them registers, and 525
spare cells. Its flow reads, worst slack at SS: placement +86.4 ps after
repair; tree stage +27.9 on Steiner wires, +25.7 on global routes, +23.9
repaired; route stage +18.4 on global routes, +24.4 repaired; +38.5
extracted after detailed routing, +38.6 after the timing ECO, hold at FF
+11.5 ps.

Run S11 is the whole sign-off of L10 under signoff/barwing_cow_1ghz.toml,
without the release bars. scripts/correlation.py follows its five worst
setup endpoints back through the stages' endpoint reports ('> 200' is an
endpoint more than 200 ps from failing at that stage):

.. list-table:: Slack of S11's five worst setup endpoints at each stage of L10 (ps)
   :header-rows: 1
   :widths: 30 7 7 7 7 7 7 7 7 7

   * - Endpoint
     - placement, global route
     - tree, Steiner wires
     - tree, global route
     - tree, repaired
     - route stage, global route
     - route stage, repaired
     - extracted after routing
     - after timing ECO
     - sign-off S11
   * - ``u_copy_engine.skid_count[1]$_SDFF_PP0_/D``
     - 131.2
     - 97.5
     - 77.4
     - 50.1
     - 55.7
     - 30.4
     - 38.5
     - 38.6
     - 36.1
   * - ``u_lookup.s2_write$_SDFFE_PP0P_/D``
     - 88.5
     - 27.9
     - 33.8
     - 29.5
     - 22.4
     - 24.4
     - 45.1
     - 42.4
     - 43.4
   * - ``u_lookup.s2_bundle[93]$_SDFFE_PP0P_/D``
     - 96.3
     - 36.0
     - 41.9
     - 38.6
     - 31.6
     - 32.8
     - 53.4
     - 50.6
     - 51.7
   * - ``u_remap_log.u_memory.u_macro/addr_in[5]``
     - > 200
     - > 200
     - > 200
     - 23.9
     - 22.4
     - 46.0
     - 49.4
     - 49.6
     - 55.3
   * - ``u_remap_log.u_memory.u_macro/addr_in[6]``
     - > 200
     - > 200
     - > 200
     - 24.6
     - 23.2
     - 46.9
     - 50.0
     - 50.3
     - 56.2

From the route stage's repaired global routes on, every one of the five
lies within 21 ps of sign-off; on the route stage's first global route the
remap log's address pins read 33 ps low. On the tree stage's global route
the copy engine's skid counter reads 41 ps high: its slack fell in the
tree stage's repair (77.4 to 50.1 ps) and in the route stage's (55.7 to
30.4 ps), and the cause was not traced. Placement reads the remap log's
address pins over 200 ps high; it times with ideal clocks, before the
SRAM's gated clock exists.

S11's verdict, from commit ``9029f2e`` on L10::

    PASS  slack        42 of 42 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 1335 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for barwing_cow_1ghz: run once with --record, and commit it
    SIGNOFF FAIL barwing_cow_1ghz (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +36.1 ps and hold +10.2 ps *(estimate)*, 50,476 cells
counted, wire 901.2 mm, power 54.851 mW *(estimate)*, the bench figures
of runs/signoff.csv's release 1.2 rows unchanged (command latency 7
cycles, ``log_drain_records_per_cycle`` 0.9609), mutant survivors 22 and
97 as before. Every other check passed. ``record`` fails because the
1 GHz configuration had no row yet. The worst setup path runs from a port
to a flip-flop, so its slack is no estimate; the worst hold path ends at a
staging SRAM's write data, so that one is (the first record of S11 had
the marks the other way round).

No pipeline change was made, so no path moved to another cycle and command
latency stays at 7 cycles.

Sign-off of L10 at both grades
------------------------------

Run S12 is ``signoff run signoff/barwing_cow_1ghz.toml --record`` on L10,
from commit ``84fc3ad`` (layout unchanged since ``9029f2e``), in 1,927 s.
It wrote the 1 GHz row of runs/signoff.csv (commit ``49126d7``) and gave
the same figures as S11::

    PASS  bench        16 of 16 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  slack        42 of 42 items passed, 660 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run S13 is ``signoff run signoff/barwing_cow.toml --record`` on the same
layout, with the content of commit ``c301355``, in 1,786 s. The 900 MHz
configuration times ``clk`` at 1.111 ns. It wrote the 900 MHz row (commit
``d9dd647``), which until then held release 1.2's layout L8::

    PASS  slack        42 of 42 items passed, 639 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS barwing_cow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is the same in both, ``axi_wready`` to
``u_copy_engine.skid_count[1]``, at +36.1 ps at 1.000 ns and +147.1 ps at
1.111 ns: every setup path on ``clk`` gains the 111 ps of period, since the
port budgets are fixed in ns. Hold (+10.2 ps at FF *(estimate)*, +33.6 ps
at SS), drop (1.21% on ``VDD``, 1.02% on ``VSS`` *(estimate)*) and the
bench figures are the same in both. Workload power is 54.85 mW at 1 GHz
and 53.97 mW at 900 MHz *(estimate)*, of it 46.30 and 46.03 mW in the
SRAMs.

Run O3 is ``make own-checks`` on L10, from commit ``84fc3ad`` with the
hand-off's report path of ``c301355``: every own check and every bad case
passed (``own checks: all passed``). I3 is its idle-power check, H4 its
hand-off, whose plain timing came within 2.6 ps of S12 in ``func``
(setup at SS 35.4 ps plain against 36.1 ps).

The five worst setup paths at 1 GHz
-----------------------------------

From S12's setup report, ``func`` at SS, one path for each endpoint:

.. list-table::
   :header-rows: 1
   :widths: 34 40 10 16

   * - Start
     - End
     - Slack (ps)
     - Class
   * - ``axi_wready`` (550 ps budget)
     - ``u_copy_engine.skid_count[1]$_SDFF_PP0_/D``
     - +36.1
     - AXI input into the skid counter
   * - ``u_lookup.u_table.u_macro`` (read data)
     - ``u_lookup.s2_write$_SDFFE_PP0P_/D``
     - +43.4 *(estimate)*
     - generation table read into the lookup stage
   * - ``u_lookup.u_table.u_macro``
     - ``u_lookup.s2_bundle[93]$_SDFFE_PP0P_/D``
     - +51.7 *(estimate)*
     - the same
   * - ``u_remap_log.write_pointer[5]$_SDFFE_PP0P_``
     - ``u_remap_log.u_memory.u_macro/addr_in[5]``
     - +55.3 *(estimate)*
     - remap log pointer into its memory's address
   * - ``u_remap_log.write_pointer[5]$_SDFFE_PP0P_``
     - ``u_remap_log.u_memory.u_macro/addr_in[6]``
     - +56.2 *(estimate)*
     - the same

The skid counter's path spends 64.4 ps in two hold buffers
(``HB1xp67_ASAP7_75t_R``, 29.2 and 35.0 ps) between the port buffer of
``axi_wready`` and the OR gate that fans its value out. The tree stage's
hold repair added the first and the route stage's the second; they are
why the endpoint's slack fell in those two repairs (77.4 to 50.1 ps and
55.7 to 30.4 ps in the correlation table above). ``axi_`` inputs have a
minimum input delay of 0, counted from the mean clock arrival, so the
registers that this input reaches later than the mean need delay for hold,
and the repair put it on the shared stem, where it also delays the setup
path. Nothing was changed for it, since the path meets at both grades.
The path class of S9's worst at 900 MHz, admission to a bitmap bank's
address, is not among the five: its worst in S12 is +65.5 ps *(estimate)*,
from ``u_scoreboard.queue_hit[2][8]`` to bank 2's ``addr_in[4]``.

Before and after
----------------

L8 and S9 are release 1.2 at 900 MHz (runs/eco.rst); L10 is release 2.0,
judged by S12 at 1 GHz and S13 at 900 MHz, with its own checks in O3 and
I3. Slack is in ps at SS in ``func`` unless said otherwise.

.. list-table:: Layout L8 and sign-off S9 against layout L10 and sign-offs S12 and S13
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L8, S9
     - L10, S12 and S13
   * - Setup WNS at 1.000 ns
     - -58.4 *(estimate)*, derived as S9's worst less 111.1 ps; not run
     - +36.1 (S12)
   * - Setup WNS at 1.111 ns
     - +52.7 *(estimate)* (S9)
     - +147.1 (S13)
   * - Setup WNS in ``shift``, 100 MHz
     - +5,631.4
     - +5,527.4
   * - Hold WNS at FF / SS
     - +8.8 / +27.3
     - +10.2 *(estimate)* / +33.6
   * - Static drop ``VDD`` / ``VSS``
     - 1.21% / 1.02% *(estimate)*
     - 1.21% / 1.02% *(estimate)*
   * - Workload power, of it SRAMs (``macro_power_mw``)
     - 53.4 / 46.0 mW at 900 MHz *(estimate)*
     - 54.85 / 46.30 mW at 1 GHz, 53.97 / 46.03 mW at 900 MHz *(estimate)*
   * - Idle standard cells / SRAMs / block, share of busy (I2, I3)
     - 1.364 / 2.062 / 3.426 mW, 9.64% at 900 MHz
     - 1.870 / 2.062 / 3.933 mW, 11.31% at 1 GHz
   * - Flip-flop skew SS / TT / FF (clock report)
     - 48.9 / 45.2 / 42.3
     - 51.0 / 41.1 / 36.5
   * - Insertion at SS, flip-flops / SRAM pins
     - 307.0 / 287.2 to 332.3 *(estimate)*
     - 292.5 / 273.8 to 300.4 *(estimate)*
   * - SRAM gate enables, setup at SS / hold at FF
     - +174.9 / +65.2 *(estimate)*
     - +122.2 / +59.8 *(estimate)*
   * - Hold-buffer share / SLVT share (area report)
     - 7.77% / 0.41%
     - 7.63% / 0.34%
   * - Cells after synthesis / counted by sign-off
     - 49,892 / 49,876
     - 50,492 / 50,476
   * - Registers / on scan chains
     - 10,598 / 10,594
     - 10,602 / 10,596, and 75 spare flip-flops on no chain
   * - Spare cells
     - none
     - 525 in 75 groups, 62.3 um2
   * - Standard-cell area in the layout (sign-off)
     - 9,072.9 um2
     - 9,150.3 um2, spares included
   * - Wire
     - 910.6 mm
     - 901.2 mm
   * - Bench figures
     - chunk decisions 1, copy beats 1, latency 7 cycles, log drain 0.9609,
       after a full log 0.9805 / 0.9355, slow log 0.25
     - the same, in both configurations

The idle standard-cell power rose by 0.51 mW, and the block's idle power
now stands 67 uW inside its 4 mW target. Scaled by the clock alone, L8's
1.364 mW would be 1.515 mW at 1 GHz. Of the other 0.355 mW, the 525
spare cells draw 0.092 mW in I3's idle window, nearly all of it the
internal clock power of the 75 spare flip-flops (1.26 uW each), which
take the clock in every cycle. That figure was read from a power session
on L10 outside the make targets, with the idle window's activity, and is
no committed check. The remaining 0.26 mW was not broken down; L10 has a
new tree, with 10,584 flip-flops on ``clk`` (75 of them spares) against
10,506 in L8.

What did not move: the die, the pins, the macro placement, the bench
figures and the scan chains' count. The SRAMs are now clocked at most
8 ps after the latest flip-flop at SS, against 25 ps in L8.
