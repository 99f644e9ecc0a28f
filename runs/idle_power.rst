Idle power (layouts L3 and L4)
==============================

The idle-power check runs the workload on the ECO netlist, records the
switching activity over the bench's busy and idle windows, and reports the
standard-cell power of each at the typical corner with extracted wires,
with the SRAMs' power from their views beside it for reference (an
estimate). On layout L3, which had passed sign-off (run S2), it failed::

    idle_power_check: window  std cells sequential combination      clock    leakage   (macros)
    idle_power_check: busy       15.989      6.344      5.863      3.783      0.081     40.827 mW
    idle_power_check: idle        5.210      2.676      0.055      2.479      0.092     40.802 mW
    idle_power_check: FAIL, idle is 32.58% of busy, at most 15.00% allowed

The activity of the idle window showed 2,334 of the 10,597 flip-flops on
``clk`` taking the clock in every cycle: 1,209 in the scoreboard (500 of
them in free wait places, 116 in the hit vectors), 275 in the copy engine,
222 in the remap log's head, 192 in the free list and 187 in the command
input buffer. Synthesis keeps the clock gates that the RTL instantiates and
infers none, so these registers loaded through enable multiplexers and
their clock pins toggled while they held. The input buffer had gates, but
their enables followed ``cmd_ready``, which is high while the block waits.

The RTL change after freeze (commit ``ae3f3c2``) adds nine clock gates and
narrows three enables, as the specification's section Clock gating gives.
Each enable covers every load condition of its group, so the bench runs are
unchanged. A first version also gated the bitmap channel registers, and its
clock check failed (85.3 ps of skew, 354.7 ps *(estimate)* of insertion at
the generation table): the tree stage hangs each SRAM on the nearest ungated
register leaf, and with those registers gated eleven SRAMs fell on one net.
Those 75 registers stay ungated.

Layout L4 is the frozen flow on the changed RTL::

    idle_power_check: busy       14.313      5.338      5.618      3.358      0.080
    idle_power_check: idle        1.694      0.317      0.052      1.325      0.090
    idle_power_check: PASS, idle is 11.84% of busy, at most 15.00% allowed

.. list-table::
   :header-rows: 1

   * - Figure
     - L3
     - L4
   * - Idle against busy standard-cell power
     - 32.6%
     - 11.8%
   * - Flip-flops on ``clk`` clocked while idle
     - 2,334
     - 236
   * - Cells after synthesis
     - 50,019
     - 49,783
   * - Setup WNS at SS, hold WNS at FF, after the ECO
     - +79.9 ps, +7.4 ps
     - +79.3 ps, +8.3 ps
   * - Skew and insertion at SS
     - 48.6 ps, 297.2 ps
     - 51.8 ps, 304.1 ps
   * - Hold buffers
     - 6.87% *(estimate)*
     - 6.47% *(estimate)*

Idle power is now mostly the clock tree up to the gates (1.325 mW). The 92
flip-flops on ``pclk`` are not gated, and the free list's input word stops
only while the list is full, which it is in the bench's idle window.

SRAM power (layouts L5 and L7)
------------------------------

The check also reports the SRAMs' power in both windows from their views
*(estimate)*. On layout L5 they drew 40.80 mW idle and 40.83 mW busy, since
every SRAM clock pin took every edge and the views charge 1.345 pJ at each
edge whatever the chip enable. That is why the third RTL change after
freeze (commit ``cada931``, review row R32) puts a clock gate in each SRAM
wrapper, enabled by the chip enable. The check now also holds the SRAMs'
idle power to 2 mW and the block's, standard cells and SRAMs together, to
4 mW. A missed target passes only while tb/pending lists it, and a listed
target that is met fails the check.

Run I1 on layout L7 (commit ``47d7677``)::

    idle_power_check: window  std cells sequential combination      clock    leakage      SRAMs
    idle_power_check: busy       14.149      5.329      5.747      3.073      0.083      9.885 mW
    idle_power_check: idle        1.362      0.311      0.055      0.996      0.094      2.062 mW
    idle_power_check: PASS, idle is 9.63% of busy, at most 15.00% allowed
    idle_power_check: OPEN, SRAM idle power is 2.062 mW, at most 2.000 mW allowed; listed as idle_power_sram_mw: ...
    idle_power_check: PASS, block idle power is 3.424 mW, at most 4.000 mW allowed

In the idle window the SRAMs' internal power is 0.000 mW, with every gate
closed, and their 2.062 mW is the views' leakage, 128.9 uW for each of the
16 instances, with no condition on any pin. No gating, sizing or placement
changes it, and the kit has no power switch, so the 2 mW target is below
what the design can reach; it stands in tb/pending with that figure. The
standard cells' idle power fell from 1.59 to 1.36 mW, because the 16 leaf
buffers that drove the SRAM pins in every cycle are gone, and busy power of
the SRAMs fell from 40.83 to 9.89 mW.

``make idle-power-bad`` caught three tight limits with no pending rows, and
a pending file that lists the block target, which L7 meets.
