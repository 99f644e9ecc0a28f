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
