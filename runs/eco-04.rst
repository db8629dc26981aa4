eco-04: trials of the fixes for route-04's two misses
=====================================================

Two trials outside the recorded run, on copies, to settle the fixes for the misses that
route-04's sign-off left open. Neither ran through sign-off, and route-04's database and
record are unchanged.

Capacitance at a delay cell
---------------------------

``hold13252``, a delay cell that global route's hold repair put on the ``A_DIN[29]`` trunk of
column 2, drives the three bank drivers of that column (353 fF at slow against 300 fF). Its
path has 3.96 ns of setup slack at slow and 0.65 ns of hold slack at fast. The ECO's
electrical step now puts a buf_8 at the middle of the loads of any delay cell over its
capacitance limit. Run on a copy of route-04's ECO database, with a fresh extraction after::

    buffer_delay_cell_loads: 1 buffers inserted
    eco step electrical: 1 cells new, resized or moved, 2 nets rerouted
    eco step electrical: 0 antenna violations
    eco figures: setup -0.002 setup_tns -0.002 hold 0.031 hold_tns 0.000 slew 0 capacitance 0 fanout 0

TDO output budget
-----------------

The tree step moves the TCK inverter of the TDO flops off the tree, so that the branch has
no tree latency, but the builder had also hung three buf_16 under the inverter for the two
flops. Their 0.26 ns is what took ``jtag_tdo`` 0.0018 ns past its budget. The tree step now
removes the buffers under the inverter. The flow was rerun from synthesis to the tree in a
separate build folder::

    removing TDO branch buffers clkbuf_0_u_tap.tck_inverted clkbuf_1_1__f_u_tap.tck_inverted clkbuf_1_0__f_u_tap.tck_inverted
       0.182   25.182   clock network delay (propagated)
       0.149   slack (MET)

=========================================  ====================  ====================
figure                                     route-04              trial
=========================================  ====================  ====================
``jtag_tdo`` output setup, slow            -0.0018 ns (routed)   +0.149 ns (tree)
TDO flop clock latency, slow               0.438 ns              0.182 ns
pins over the capacitance limit            1                     0 (routed, ECO copy)
=========================================  ====================  ====================

Both fixes are in the flow for the next full run. The TDO figure is a placement estimate
after the tree, so it still has to be shown routed and at sign-off.
