Antenna at the memory inputs
============================

The whole sign-off run of the frozen RTL failed one net into a bank macro's
data input, and the router's own check passed it.

.. code-block:: text

   Net: net30127
     Pin:   u_bank\[3\].u_bank.u_sram_first.u_macro/din0[1]
       Layer: met4
         Partial area ratio: 2004.00
         Required ratio:  400.00 (Side area) (VIOLATED)

Cause
-----

The kit's memory LEFs give no gate area for their inputs, and the flow's
copies carried 0.06 um\ :sup:`2` on every input pin, a figure with no source.
Sign-off's check runs OpenROAD's ``check_antennas`` on the layout read from
the DEF. Cut down to that one net and its four cells in a DEF of its own, the
same check failed it the same way, with the driver (a ``clkinv_4``), a diode
10 um from the pin and the flop on the net. The 74 um met4 run was counted
against the macro's gate with no diffusion credit (required ratio 400, the
rule's figure without diffusion). Hand-written DEFs with a long met4 run into
the same pin, joined to a driver directly or through met1 to met3 and a
second met4 run, did get the driver's credit (required ratio 2,778), so the
reason why this net got none was not found. The diode of the ECO stage,
placed at the pin's centre and moved away by legalisation, protected it on
one build and not on the next.

Fix
---

The gate area of each memory input is now traced in the kit's transistor
netlist of the macro: every input other than the clocks ends on the D input
of one register cell (nfet 1.0/0.15 and pfet 3.0/0.15, 0.600
um\ :sup:`2`), each clock on the first inverter of the macro's clock driver
(0.222 um\ :sup:`2`). A netlist extracted from each macro's layout gives the
same figures on every pin. The build writes these into its LEF copies, so
the side-area ratio of the failing net is 200 even without credit, and a met4
run of up to about 140 um into a memory input passes without it. The diodes
at the pin centres are gone.

The flow's own antenna check (``make check-antennas``, in CI) runs the same
OpenROAD check on the routed DEF, so that a net that sign-off would fail
fails the flow. It failed a hand-written layout with a 500 um met4 run into a
memory input (``tests/cases/antenna_long_met4.def``, ratio 1,335 against 400)
and passes the routed block.

A trial that kept every net into a memory input off met4 (but for the way
into the pin) overflowed the gaps of the north row by 231 tracks and was
dropped.

.. list-table::
   :header-rows: 1

   * - layout
     - gate area in the LEF copies
     - OpenROAD check on the DEF
   * - build of ``1989a60``
     - 0.06 um\ :sup:`2`
     - 1 net, ratio 2004 against 400
   * - build of ``1989a60``
     - from the macro netlist
     - 0 nets
   * - build of the 55% outline
     - from the macro netlist
     - 0 nets

What stays open: a net whose met4 run into a memory input is longer than
about 140 um and that misses the diffusion credit in the same unexplained
way would fail, and only the check would show it.
