Release 2.1: functional ECO on layout L10 (runs E11 to E14, L11)
================================================================

The seed regression found that two ``log_ready`` stalls in one unbroken
run of records start a drain of the remap log, which costs 12 to 14 cycles
of redirect admission (review row R38, and Verification of release 2.1).
Release 2.1 lets a push take the last head place also in the cycle in
which a record leaves. The change is made on the routed database of
release 2.0 and not by laying the block out again. ``make eco-layout``
rebuilds layout L10 from the release's own RTL, constraints and flow, which
stay as they were, then runs eco/function.tcl on it and writes layout L11
(``8_function``). The RTL and bench changes are the patches eco/rtl.patch
and eco/bench.patch, which make applies to a copy of the project in
build/eco/src. The copy's synthesis is the netlist that sign-off's
``equiv`` proves L11 against, and its bench is the one that sign-off runs.

The RTL change
--------------

In the RTL of release 2.0 a push bypasses the log memory only while the
head's last place is free (``bypass``). The fix adds ``pop`` to that term.
``pop`` is ``head_valid[0] & log_ready``, and ``log_ready`` is an input
with a budget of 450 ps, so it arrives about 790 ps into the cycle at the
slow corner. Every path from it to the log memory's pins then fails,
because those pins sit behind the hold buffers that the SRAM's hold checks
need (about 275 ps on each address bit). The change therefore leaves the
memory's port on the old choice (``to_memory``) and gives the new one,
``to_head``, to the head's input and to the write pointer
(``memory_push = push_valid & !to_head``). In the cycle in which a push
takes a leaving record's place, the memory is written too, the pointer
does not move, and the word is never read. Equivalence with the copy's
synthesis proves that the layout does what the patched RTL says.

Trials
------

Each trial ran the ECO stage on L10 and was judged on the stage's own
extraction at the slow corner. L10's worst slack there is +38.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Form
     - Setup WNS, TNS (ps)
     - Worst endpoint
   * - E11
     - ``bypass`` with ``pop``, one spare AO22 (``spare_g67_ao22``, 17.1 um
       from the bypass gate) on the bypass gate's input, 5 nets rerouted
     - -293.7, -2,192.2
     - log memory ``addr_in[5]``
   * - E12
     - ``to_head`` and ``memory_push`` from eight spares of groups 67, 64
       and 55, and a copy of the gate that starts the pointer's carry
       chain, 23 nets
     - -201.8, -1,302.1
     - ``write_pointer[7]``
   * - E13
     - The pointer's carry chain left on ``to_memory``, with a spare AO22
       as a mux in front of each of the eight pointer bits, 15 spares from
       11 groups, 25 to 75 um from the pointer, 51 nets
     - -495.7, -4,580.8
     - ``write_pointer[6]``
   * - E14 (L11)
     - The same mux in front of each pointer bit, with 15 new cells beside
       the log and the pointer, 39 nets
     - +24.4, 0
     - log memory ``addr_in[5]``

E11 shows why the memory's port keeps the old choice. In E12 the pointer's
enable enters at the start of an eight-bit carry chain, so ``log_ready``
passes 13 gates to the pointer's top bit. A mux after the chain takes it to
one gate, but each spare group holds one AO22, and the eight groups nearest
the pointer lie 25 to 75 um from it. In E13 the select net spans them, and
its spare inverter alone takes 310 ps. No form that uses the spares near
the pointer meets timing, so the ECO is a base-layer ECO like release
1.2's, and the spares stay unused.

The patch
---------

The stage finds every net by query. The bypass gate is the one that takes
``head_valid[2]``'s inverted output towards the log memory's write enable
(``_058066_``, an AND4). Its other inputs give
``push_valid & !stored & !read_pending`` (E below). Its two loads are the
gate towards the memory's port, whose other input is ``!push_valid``, and
the head's input (``_066168_``). The pointer's reset term is the input of
bit 0's next-state gate that an inverter drives with more than eight loads
(``net3918``). ``head_valid[0]`` comes from the inverter on the register's
inverted output, and ``log_ready`` from behind its port buffer.

.. list-table:: New cells (placed, in um of L11's DEF)
   :header-rows: 1
   :widths: 26 20 34 20

   * - Cell
     - Master
     - Function
     - Place
   * - ``eco_head_early``
     - AND3x1
     - E
     - 167.8, 154.2
   * - ``eco_head_leaving``
     - AND2x2
     - E & ``head_valid[0]``
     - 168.7, 158.5
   * - ``eco_to_head``
     - AO21x1
     - ``to_head`` = ``bypass`` | leaving & ``log_ready``
     - 168.5, 163.9
   * - ``eco_keep_early``
     - OA21x2
     - (``!push_valid`` | ``bypass``) & run
     - 167.8, 170.6
   * - ``eco_keep_leaving``
     - AND3x1
     - E & ``head_valid[0]`` & run
     - 168.8, 158.2
   * - ``eco_pointer_keep``
     - AO21x2
     - keep = keep_early | keep_leaving & ``log_ready``
     - 169.0, 167.7
   * - ``eco_pointer_step``
     - AOI21x1
     - !keep
     - 169.1, 168.5
   * - ``eco_pointer_next_0`` to ``_7``
     - AO22x1
     - bit's next state = step ? chain : bit
     - 166.1 to 166.9, 177.7 to 179.8

A pointer bit keeps its value while keep is high, which is in reset never
and otherwise when no push stays in the memory. Otherwise it takes the
output of its carry chain, which is 0 in reset and the increment whenever
a push stays in the memory, since such a push always has ``to_memory``.
The legalizer placed the new cells and moved no start cell. The 39 nets
rerouted are the 15 new nets and the 24 start nets that gained or lost a
pin, whose wires the stage removed: ``_010423_``, ``_018658_`` to ``_018665_`` (the bits' true
outputs), ``_018712_``, ``_018713_``, ``_018740_``, ``_018741_``
(``bypass``), ``_026477_`` to ``_026496_`` (the chains' outputs),
``net1552``, ``net3918`` and ``port_net_802`` (``log_ready``). The router
left no violation, and the stage found no DRC marker and no wiring fault.

Sign-off of L11
---------------

Run S14 is the whole sign-off of L11 at 1 GHz with ``--record``
(signoff/barwing_cow_eco_1ghz.toml, commit ``6231449``), and run S15 the
same at 900 MHz (signoff/barwing_cow_eco.toml, commit ``4c34bc2``, which
changes only documents after it). Both configurations include the locked
limits of their grade unchanged, and their ``[frozen]`` table holds L11 to
L10's DEF with ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree`` kept. ``base_layers`` is not kept, because
the cells are new. ``equiv`` and ``rtl`` compare L11's netlist with the
synthesis of the patched RTL and with the patched RTL itself. The verdict
lines::

    PASS  equiv        6 of 6 items passed, 475 s
    PASS  frozen       6 of 6 items passed, 483 s
    PASS  rtl          6 of 6 items passed, 997 s
    PASS  slack        42 of 42 items passed, 1012 s
    PASS  bench        16 of 16 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 2077 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow_eco_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 621 s
    PASS  equiv        6 of 6 items passed, 850 s
    PASS  bench        16 of 16 items passed, 900 s
    PASS  slack        42 of 42 items passed, 1271 s
    PASS  rtl          6 of 6 items passed, 1713 s
    PASS  mutants      2 of 2 items passed, 2542 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS barwing_cow_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

S15 gives +143.1 ps of setup at 1.111 ns (S13: +147.1 ps), the same hold,
53.97 mW of workload power with 46.03 mW in the SRAMs *(estimate)*, and
1.21% of static drop. The record check is not applicable in a run with
``--record``, which wrote 35 figures of each configuration to
runs/signoff.csv.

``frozen`` gives ``cells_added`` 15, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0, and ``nets_rerouted`` 39, which is the whole
difference between the netlists of L10 and L11 besides the connections
that eco/function.tcl prints. The worst setup path at 1 GHz is now
``write_pointer[5]`` through the memory-side logic of ``bypass`` into the
log memory's ``addr_in[4]`` (+32.1 ps *(estimate)*), because ``bypass``
gained two loads. The next is ``axi_wready`` into the copy engine's skid
counter, +36.1 ps as in S12.

.. list-table:: Before and after (L10 with S12 and S13, L11 with S14 and S15)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L10
     - L11
   * - Setup WNS at SS, 1.000 ns / 1.111 ns
     - +36.1 / +147.1 ps
     - +32.1 / +143.1 ps
   * - Hold WNS at FF / SS
     - +10.2 *(estimate)* / +33.6 ps
     - +10.2 *(estimate)* / +33.6 ps
   * - Static drop, ``VDD``
     - 1.21% *(estimate)*
     - 1.21% *(estimate)*
   * - Workload power at 1 GHz / 900 MHz, SRAMs' share at 1 GHz
     - 54.85 / 53.97 mW, 46.30 mW *(estimate)*
     - 54.85 / 53.97 mW, 46.30 mW *(estimate)*
   * - Skew SS / TT / FF, insertion at SS (O3, O4)
     - 51.0 / 41.1 / 36.5 ps, 292.5 ps
     - the same
   * - SRAM gate enables, setup SS / hold FF (O3, O4)
     - +122.2 / +59.8 ps
     - the same
   * - Hold buffers, SLVT (O3, O4)
     - 7.63%, 0.34%
     - 7.63%, 0.34%
   * - Idle cells / SRAMs / block (I3, I4)
     - 11.31%, 2.062 mW, 3.933 mW
     - the same
   * - Cells of synthesis / at sign-off
     - 50,492 / 50,476
     - 49,943 / 49,927 (the synthesis of the patched RTL)
   * - Placed instances, wire
     - 68,162, 901.2 mm
     - 68,177, 901.4 mm
   * - Bench figures of sign-off
     - ``stalled_log_decisions_per_cycle`` 1.0000 at seed 1, every other
       figure as in S14
     - the same 22 figures; after a stall of two cycles 1.0000 records per
       cycle in the log_drain run (0.9609 before)
   * - Coverage, mutants
     - 99.7% / 98.9%, 29 of 30 and 19 of 20
     - 99.7% / 98.9%, 29 of 30 and 19 of 20, survivors 22 and 97
