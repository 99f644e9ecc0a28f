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
