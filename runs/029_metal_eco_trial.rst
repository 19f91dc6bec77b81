029 Metal ECO stage of release 2.1
==================================

The ECO stage (``eco/metal_eco.tcl`` with ``eco/gate_patch.tsv``) ran on release 2.0's routed
database, rebuilt from the main line and equal to the released DEF by its checksum, with 8
threads and again with 4; both gave the same DEF (md5 ``13c12135...``). Each run took about a
minute, most of it in reading the database and extraction: detailed routing of the changed
nets took seconds. The figures below are the stage's own extraction; the sign-off's are in
the release history.

First trial
-----------

The first gate patch took over the D pins of ``ack_rdata[0]``, ``[1]`` and ``[4]`` and fed the
D pin of ``u_fill_engine.axi_error`` into a spare AND gate for the new decode flop. Stopped
at global routing (``ECO_STOP=global_route``)::

   metal_eco: global_route spare_fill_engine_0_cell_12/D            setup   -16.1 ps
   metal_eco: global_route u_apb_bridge.ack_rdata[1]$_DFFE_PP_/D    setup   -93.4 ps
   metal_eco: global_route spare_config_regs_0_cell_12/SI           hold      5.5 ps

The capture muxes (AO32x1) drove a 100 um detour to the spare groups and back, which took
their delay from 61 to 127 ps, and the AND gate's load slowed ``axi_error``'s own input, which
had 43.6 ps of setup slack. The flag's new scan link had a direct QN-to-SI wire.

Fix
---

The patch now changes the data input A1 of the capture muxes, so each mux keeps its short
output wire, and the decode flop samples ``axi_rresp[0]`` alone, qualified after the flop by
``axi_error`` (the RTL patch follows, ``runs/rtl_freeze.rst``, Release 2.1). Each new scan link
goes through a spare inverter or buffer.

==================================  ====================  ====================  ====================
End                                 First trial (global)  Patch (global)        Patch (extracted)
==================================  ====================  ====================  ====================
Decode flop D, setup SS             -16.1 ps              +73.8 ps              +90.8 ps
Decode flop D, hold FF              +49.4 ps              +32.5 ps              +24.2 ps
``ack_rdata[0]`` D, setup SS        -50.3 ps              +31.5 ps              +62.7 ps
``ack_rdata[1]`` D, setup SS        -93.4 ps              +74.4 ps              +106.6 ps
``ack_rdata[4]`` D, setup SS        -41.3 ps              +144.4 ps             +166.6 ps
New scan links, hold FF             +5.5 to +13.2 ps      +17.2 to +25.7 ps     +19.0 to +23.6 ps
Block, setup SS / hold FF           -93.4 / +9.6 ps       +10.5 / +9.6 ps       +18.2 / +13.6 ps
==================================  ====================  ====================  ====================

Release 2.0's own final stage read +18.4 ps of setup at SS and +14.1 ps of hold at FF on the
same extraction rules; the hold end that moved is ``held_wdata[23]``, on a held address and
data branch that the stage rerouted whole.

Result
------

::

   metal_eco: 75 nets routed again
   metal_eco: 0 routing violations
   metal_eco: 182419 cells, 0 added, removed, moved or changed
   metal_eco: slew, capacitance and fanout within limits
   metal_eco: resp_low joins scan chain 13 ahead of u_fill_engine.gen_request[1].tc[2]$_DFF_P_
   metal_eco: seen joins scan chain 13 ahead of u_address_unit.a_tc_right[7]$_DFF_P_
   metal_eco: flag joins scan chain 12 ahead of u_address_unit.s4_tr_bottom[5]$_DFF_P_

``make eco-wires`` against release 2.0's DEF: 36 nets added, none removed, 39 nets with
changed pins and rerouted, no other net rerouted, layers changed M1 to M7 with V1 to V6,
supply wiring unchanged.

The stage's own checks were seen to stop on a misnamed register, on a spare taken twice and
on the ECO database itself, whose spares are in use (``make metal-eco-broken``). The stage
times the functional mode at SS and FF only.

An equivalence run of the ECO netlist against the patched RTL with the project's script,
with the hints of either synthesis, ended undecided after its 20 minute budget ("no relation
between the registers was found") on points that the change does not touch, such as
``axi_araddr[33]``; it is not a check of this release, and the sign-off's equiv and rtl
checks judge the ECO netlist.
