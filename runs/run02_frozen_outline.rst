Run 2: frozen outline
=====================

The flow ran again on the frozen core of 2336 x 1557 um. The floorplan check passed
every item, including 52% starting utilization, and the SRAM clock pins led their
registers by 0.87 to 0.95 ns at the slow corner. The flow's last report gave +1.40 ns of
setup and +0.03 ns of hold. The sign-off command ran its timing, layout and logic groups.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  structure    4 of 6 items passed
         fail constant_output: ... axi_bresp[0], axi_rresp[0]
         fail unread_input: 10 unread inputs ... axi_araddr[0], axi_araddr[1], axi_arprot[0] ...

Diagnosis. Both are true of the interface: responses are only OKAY or SLVERR, so bit 0
is always 0, and bits 1:0 of an address and the protection type are ignored.

Fix. Both are listed under ``[[allow]]`` with those reasons. The IR-drop feed points
were changed at the same time from every pin shape to the landings of the chip's
TopMetal2 straps (``scripts/power_sources.py``), which the integration notes state.
