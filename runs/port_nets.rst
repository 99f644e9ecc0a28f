Port nets and buffers (runs L1 and L2)
======================================

The clock-tree stage puts a buffer between every port and the logic, as
sign-off asks. For an output, run L1 moved the port to a new net and left
the old net, driven by the logic, under the port's name. The DEF was sound,
but a netlist written from it joins a net with the port of the same name,
so sign-off read the logic's driver and the port buffer on one net::

    FAIL  structure    2 of 6 items passed, 31 s
            fail loop: 399 combinational loops not listed under [[allow]] what = "loop"
            fail drivers: 399 nets with drivers that can fight not listed under [[allow]] what = "drivers"
    FAIL  rtl          4 of 7 items passed, 226 s
            fail outputs: 399 of 654 outputs differ from the RTL: apb_pslverr, axi_arvalid, ...

The stage now renames the logic's net before it gives the port a net under
its own name. Run L2 (commit ``d7d8948``) passed the same checks, after the
constant outputs and unread inputs that the interface fixes were listed with
their reasons::

    PASS  structure    7 of 7 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  rtl          6 of 6 items passed, 76 s

.. list-table::
   :header-rows: 1

   * - Run
     - Loops
     - Nets with two drivers
     - Outputs unlike the RTL
     - Setup WNS, slow corner, after the ECO
     - Hold WNS, fast corner, after the ECO
   * - L1
     - 399
     - 399
     - 399 of 654
     - +94.1 ps
     - +7.7 ps
   * - L2
     - 0
     - 0
     - 0
     - +86.1 ps
     - +8.1 ps
