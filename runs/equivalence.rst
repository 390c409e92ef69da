Equivalence
===========

We compare the netlists with the RTL in two ways. The sign-off command's
rtl check compares the RTL with the synthesized netlist register by register,
and its equiv check the synthesized netlist with the routed one. Our own run
(``make equivalence``) compares the RTL with a netlist directly, at the
outputs and the macro pins, with registers matched by behaviour. It is
sequential, so a register counts only through what reaches a port or a macro.
Every power-up state of the netlist must act as some power-up state of the
RTL. All runs hold scan_en and scan_mode at 0 and leave out ``scan_out``,
which the RTL ties low and the chains drive in the layout.

The sign-off figures are from the whole run of the layout of 5543918. The own
runs were made with 4 threads on the synthesized netlist ``e98c8171``, which
every build since then gives, and on two routed netlists: ``016c3bc2`` of
that layout, and ``0e0f6f55`` of the layout with M7 supply pins (0ed5a08).

=====================  ==============================  ==============================================  =======
Run                    Compared                        Result                                          Time
=====================  ==============================  ==============================================  =======
sign-off, rtl          RTL and synthesized netlist     7,363 of 7,507 registers proved, 144 on 64      758 s
                                                       random runs of 20,000 cycles
sign-off, equiv        synthesized and routed netlist  7,507 of 7,507 registers proved                 193 s
own, synthesized       RTL and synthesized netlist     5,611 of 5,611 points proved                    22 s
own, routed (CI)       RTL and routed netlist          5,611 of 5,611 points proved                    131 s
own, routed, M7 pins   RTL and routed netlist          5,611 of 5,611 points proved                    136 s
=====================  ==============================  ==============================================  =======

The rtl check reports

::

    PASS  registers  7363 of 7507 registers' next states proved equal to the RTL
    PASS  random     0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 144 of 28117 compare points rest on 20000 random cycles

and our runs end with ``equivalence: PASS``.

Points the rtl check leaves open
--------------------------------

The 144 registers are in three cones.

==========================  =====  ===========================================================
Register                    Bits   Next state
==========================  =====  ===========================================================
``u_build.c_half_q``        95     bits 928 to 1023 but 968, bytes 116 to 127 of stage C: the
                                   CRC-48 of ``u_crc`` and the check bytes of ``u_fec``, chosen
                                   by ``b_second_q``, loaded on ``b_valid_q``
``u_fec.half_a_q``          48     the three Reed-Solomon class remainders of half A, loaded
                                   when stage C takes a half A
``u_ingress.ready_q``       1      a count of the 40 ``pool_valid`` bits compared with 34 to 38
==========================  =====  ===========================================================

Each CRC bit is the parity of up to 510 of the 976 window bits, and each
remainder bit, with the CRC's linear map folded in, the parity of 448 to 518
of them. Synthesis rebuilds these trees from XOR, XNOR and AO cells, which
mix the half A and half B window select into the tree. The rtl check's script
sweeps for internal points that both sides share, with a conflict limit of
3,000, and we take it that a wide parity miter with few such points is beyond
that limit. The pool count is a binary adder tree in the RTL and a tree of 34
full adders in the netlist, likely hard for the same reason. Bit 968 is
decided because it holds CRC bit 0 in half B, which is constant (the
generator has no x^0 term).

Our run proves all three cones. To see that it decides them, we planted one
fault in each cone of the synthesized netlist. Every run failed with a
difference found.

================================================  ====================================  =====
Fault in the synthesized netlist                  Difference seen at                    Time
================================================  ====================================  =====
one XOR of ``u_crc`` turned into an XNOR          replay macro 3, data bit 223          85 s
one XOR of ``u_fec`` turned into an XNOR          replay macro 3, data bit 255          85 s
sum and carry of one full adder of ``u_ingress``  ``mc_drs_ready``                      70 s
swapped
================================================  ====================================  =====

The first is kept as the planted fault ``crc_gate_inverted``, which the
faults check catches (Verification plan, Planted faults).

What is proved
--------------

- RTL and synthesized netlist, by our run, in full, and by the rtl check for
  7,363 registers.
- Synthesized and routed netlist, by the equiv check, in full.
- RTL and routed netlist, by our run in CI, in full.

Every statement holds with scan_en = 0 and scan_mode = 0 and without
``scan_out``. The 28 macros are compared at their pins. Nine RTL registers
(``u_build.flit_seq_q``, ``b_seq_q`` and ``c_seq_q``, bits 9 to 7) are read by
nothing and are not in the netlist.

Not checked
-----------

- Scan mode. No check compares behaviour with scan_en or scan_mode at 1,
  or ``scan_out`` in functional mode. The scan flush
  (``make scan-flush``, 1,048 bits on 16 chains of 468 and 469 flops, 14 s)
  shifts a pattern through the chains of the routed netlist with the
  functional clocks stopped and the resets asserted, and the layout check
  finds every scan flop on a chain. Capture through ``scan_clk`` and the
  reset bypass are not checked.
- Glitches on clocks and resets. Our run does not look for them, and the
  crossings are judged by the sign-off command's crossings check.
