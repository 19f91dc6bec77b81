017 Hold at FF: delay cells and a routed repair round
=====================================================

Hold at FF fell from +8.0 ps (run 014) to +4.3 ps (run 016) in both modes after signals
moved off M1. The block is placed twice in the SoC, and timing at the SoC level reads hold
inside a block a few picoseconds below the block alone, so 4 ps leaves nothing.

Worst hold paths before
-----------------------

The 20 worst hold ends at FF in run 016 are the same in both modes, because the scan links
are timed in functional mode too (the scan enable only selects the input of the flop). All
20 are scan links, and 18 of them join a flop of request queue group 9 to the next flop of
its chain in another group, one or two micrometres away, with no cell between them::

   +4.3 ps  u_request_queue.g_group[2].place[0][40]/SI  <- g_group[9].place[7][40]/QN
   +5.3 ps  u_request_queue.g_group[5].place[7][13]/SI  <- g_group[9].place[7][13]/QN
   +5.4 ps  u_request_queue.g_group[13].place[0][26]/SI <- g_group[9].place[7][26]/QN
   +6.6 ps  u_request_queue.g_group[5].place[5][2]/SI   <- scan_in[3]
   +6.9 ps  u_request_queue.g_group[13].place[2][26]/SI <- g_group[9].place[4][26]/QN
   ...
   +9.7 ps  u_request_queue.g_group[5].place[6][19]/SI  <- g_group[9].place[0][9]/QN

The other two are a scan link in the bicubic filter (+8.5 ps) and the scan input of chain 3.
None is an SRAM input, a port register other than that scan input, or a bus column flop.
In the worst path the capture clock arrives 28 ps after the launch clock: group 9's gate
hangs on an earlier leaf of the tree than group 2's, and the data path is the flop's own
clock-to-output delay (38 ps) and 0.1 ps of wire.

What limits them is where hold was last repaired. The flow repaired hold with a margin of
10 ps against estimated wires at the clock tree stage and twice at global route, and the
routed stage repaired only negative slack. The routed clock shifted the arrivals of the
gated leaves by a few picoseconds against the estimate, and the flow's own extraction read
these links at +1.3 ps after routing (sign-off, +4.3 ps). Their wires are a micrometre or two
long, so their layers play no part.

Fix
---

- The routed stage now repairs every hold end under 12 ps on the extracted wires
  (``routed_hold_margin``), then frees and routes again the nets of the new and moved cells.
  It is written in OpenROAD commands (incremental global route, ``dbWire_destroy``,
  ``detailed_route``), in place of a command of the router's own.
- Hold repair in every stage may use the kit's HB delay cells, which stay barred for logic.
  At FF an HB4xp67 delays about three times as long as a BUFx2, for 1.4 times its area.

Result
------

The flow was run from the floorplan at commit 79eff14 (the frozen outline in the settings
gives the same floorplan as before), and the sign-off command judged the routed layout with
``--only slack,clocks,electrical``: 36 of 36 slack items, 16 of 16 clock items and 13 of 13
electrical items passed. The other checks were not run on this layout.

==============================  ===========================  ===========================
Figure                          Run 016                      Run 017
==============================  ===========================  ===========================
Hold WNS at FF, func / shift    +4.3 / +4.3 ps               +13.4 / +13.4 ps
Hold WNS at SS / TT             +21.9 / +14.6 ps             +30.6 / +20.3 ps
Setup WNS at SS / TT / FF       +24.0 / +161.4 / +218.5 ps   +20.4 / +155.6 / +214.5 ps
Setup WNS in shift at SS        +4,914 ps                    +4,918 ps
Hold ends under 12 ps at FF     145                          0
Hold cells in the layout        13,358 (BUFx2, BUFx4)        12,442 (11,385 of them HB)
Cells, without fill and taps    75,672                       74,751
Design area, utilization        22,920 um2, 57%              22,656 um2, 56%
Clock skew, port registers      41.1 ps, 14.1 ps             42.3 ps, 13.1 ps
Flow's FF hold after routing    +1.3 ps                      +8.8 ps, +12.1 ps after repair
==============================  ===========================  ===========================

The clock tree stage placed 4,751 hold cells where it placed 8,940 before, and the routed
round added 2,366. The 20 worst hold ends at FF now lie between +13.4 and +14.6 ps, all scan
links, spread over the address unit, the tile cache's bank-side registers, the reference
bus columns, the CORDICs and the bicubic filter::

   +13.4 ps  u_address_unit.filling[29]/SI                <- u_address_unit.pinned[20]/QN
   +13.6 ps  u_tile_cache.gen_bank_side[11].wdata[32]/SI  <- gen_bank_side[10].wdata[33]/QN
   +13.9 ps  u_cordic_longitude.skid_mag[0]/SI            <- skid_mag[4]/QN
   +13.9 ps  u_address_unit.s4_tc_right[1]/SI             <- s4_tc_right[0]/QN
   +14.0 ps  u_tile_cache.gen_bank_side[11].wdata[30]/SI  <- gen_bank_side[10].wdata[36]/QN

They stand at the routed repair's margin, which is what limits them now. Setup at SS lost
3.6 ps, on the CORDIC paths that were worst before. The whole sign-off of the closing run
gives the final figures.
