RTL freeze
==========

The RTL is frozen at commit e23b4b8. Its last two changes came from failures: the zero read
data of an APB error completion from a mutant that survived the bench, and the kit cell of
the reset synchronizers' scan bypass from the crossings check of the first whole sign-off
run (run 013). Later RTL changes need a reason from a report, a review or a failing test.

The outline follows from the frozen RTL's synthesis at the slow corner, with the scan flops
counted at their own size, and the sixteen SRAMs, at 52% starting utilization and 1.8:1:

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Cells from synthesis                   54,344 (16,225 registers; 54,328 by the sign-off count)
Cell area with scan flops              9,657.0 um2
SRAM area (16 x 16.72 x 42 um)         11,235.8 um2
Core area at 52%                       40,178.5 um2 (rows: 40,207.3 um2)
Core width x height                    270.756 x 148.500 um
Die width x height                     275.076 x 152.820 um
Die area                               42,037.1 um2
=====================================  ==================================================

The figures are those of the floorplan stage (``floorplan:`` lines of its log) and of the
sign-off run on the layout built from that commit. The core's rows round the computed area
up to whole rows and sites.

Since then the flow no longer derives the outline: the die, the core and the margin stand
in the flow's settings as the numbers above, and the floorplan stage only checks that the
netlist's cells fit the frozen core beside the SRAMs at the placement density (0.60).

Release 1.1
-----------

The RTL of release 1.1 is frozen at commit 28ee526. Release 1.0's files in ``rtl/`` are
unchanged, and the one change is ``eco/address_unit.patch``, which ``make`` applies to a copy
of ``rtl/`` under ``build/eco``. It touches the address unit alone.

The reason is a failing test. The interface specification, Tile cache and fills, takes the
lower-numbered of the free slots last used by the same window, and release 1.0 ranked such
slots by the cycle of their reference. With the checks of commit 1572fd7, both benches
fail on release 1.0's address unit (``make slot-order-release-1-0``)::

   ERROR cycle 4054: lru two misses: window 302 hit {} and took {9}, the least recently
   used free slots are {4}
   ERROR fill slot cycle 8829: fill 34 of pass 0, tile (70, 155): axi_arid 5, the least
   recently used slot is 2

The patch adds the register ``window_slots``, the set of slots that the window in stage 5
has referenced, and changes the update of each ``older`` bit of a pair i < j to
``window_slots[j] | referenced[j]`` whenever slot i or slot j is referenced. Synthesis keeps
31 of the 32 new bits, because no pair reads bit 0. The change goes into the release 1.0
layout as an ECO (implementation plan, Slot order ECO), so the outline stays as frozen.

Release 2.0
-----------

The RTL of the 1.25 GHz grade is frozen at commit 6b23652. It is release 1.1's RTL: that
commit applies ``eco/address_unit.patch`` of release 1.1 to ``rtl/address_unit.sv`` and copies
release 1.1's locked bench into ``tb/``, and every bench passed on it (12 top-level runs, the
tile cache, address unit and four-state benches).

The grade's plan derives no RTL change (implementation plan, 1.25 GHz grade). Release 1.1's
sign-off tables lose 928 setup endpoints at 800 ps, but the same RTL synthesized for 800 ps
placed with +5.7 ps and routed with +28.1 ps of sign-off slack at SS (run 023), and the
grade's own layout closes by cell choice, placement and the routed repair stage. No unit
bench changed, and the tile cache bench keeps its limit of 4 cycles of bank latency.

The outline is release 1.1's and the flow's settings keep its numbers. The pins come from
``flow/pins.tsv``, generated from release 1.1's routed layout.

Release 2.1
-----------

The RTL of release 2.1 is release 2.0's (commit 6b23652) with ``eco/decode_error.patch``,
which ``make eco-sources`` applies to a copy of ``rtl/`` under ``build/eco``. The files in
``rtl/``, ``tb/`` and ``flow/`` stay release 2.0's, so the main line still rebuilds release
2.0.

The reason is a change of the specification: the SoC's software must tell a decode error
of the memory fabric from a slave error, and read the block's revision (interface
specification, Registers). With the checks of ``eco/bench.patch``, the two new top-level runs
fail on release 2.0's RTL (``make decode-error-release-2-0``)::

   ERROR cycle 260 (208.154 ns): ID read 0x45524301 expected 0x4552_4302
   ERROR ...: STATUS.DECODE_ERROR not set by a DECERR beat at cycle 2937 (read from 2947)

The patch changes three files:

- ``fill_engine.sv``: the register ``beat_resp_low`` samples ``axi_rresp[0]`` every cycle, and
  the output ``axi_decode_error`` is ``axi_error`` and ``beat_resp_low``.
- ``config_regs.sv``: ``decode_error_seen`` and ``decode_error_flag`` follow the two registers
  of ``AXI_ERROR``, with the clear from bit 4 of a STATUS write; STATUS bit 4 reads the flag;
  the ID constant is 0x4552_4302.
- ``parnaiba_erc.sv``: the new signal between the two.

The registers are written to match the gate patch of the metal ECO (implementation plan,
Release 2.1 metal ECO). Sampling the response bit in a register of its own keeps the AXI
handshake paths as they are, and synthesis of the patched RTL gives the three registers that
the gate patch builds from spare flops, so that the equivalence check matches them.

Release 2.2
-----------

From release 2.2 the main line's ``rtl/`` and ``tb/`` carry release 2.1's change itself
(``rtl/config_regs.sv``, ``rtl/fill_engine.sv``, ``rtl/parnaiba_erc.sv`` and the locked
bench), and releases 2.0 and 2.1 are rebuilt from their commits.

Release 2.2 changes only ``tile_cache.sv``, for the power recovery (implementation plan,
Power recovery). The reasons are the figures of release 2.1's power run: the SRAM clock pins
draw 53.8 mW of 137.6 mW while each bank needs its macro in 12.1% of the cycles. The
extended tile cache bench fails on release 2.1's tile cache (``make
tile-cache-release-2-1``)::

   ERROR edge 10: bank 0 clocked while idle

The changes, each with the plan's measure that it serves:

- ``gen_macro_gate``: a clock gate in front of each macro, enabled by ``bank_ce`` and opened
  by ``test_enable`` (measure 1).
- ``gen_repeat`` and ``last_read_valid``: a read of the bank's last read address with no
  write between gives the macro no access; the address register's gate opens only on a
  macro access (measure 2, design review P2 and P3).
- ``read_taken`` and ``gen_held``: the word of each fresh read is kept in ``held_word``,
  loaded through its own gate in the cycle after the read edge (measure 2, P1).
- ``read_first_fresh``, ``read_first_held``, ``read_second_fresh``, ``read_second_held``: the
  read stage's word selects, split so that the macro's output passes no extra gate (P5).

On the top-level bench every run passes unchanged and the workload keeps 0.8525 samples per
cycle; the bank activity monitor counts 336,253 macro edges on the workload, exactly the
fresh reads and writes, 12.1% of the bank cycles against 100% in release 2.1.

Release 3.0
-----------

Release 3.0 keeps release 2.2's RTL, bench and constraints: ``rtl/``, ``tb/``,
``design.json`` and ``constraints/`` at its release commit equal those of release 2.2
(b333302). Neither the area analysis of release 2.2 (run 040) nor the compact trials (run
041) nor the design review of the compact plan gave a reason for a change: the area that
the outline takes away is filler, and the hold cells that the layout can save are the flow's
(the scan order), not the RTL's. The function, the register map and ``ID`` (0x4552_4302)
are therefore release 2.2's, and so are the locked bench's runs, the coverage and the mutant
scores.

Release 4.0
-----------

Release 4.0 changes the tile cache and the fill engine's write buffer for the eight
``fakeram_256x128`` of the wide-memory derivative (implementation plan, Wide-memory
derivative; interface specification, Tile cache and fills, Banks). The reason is the SoC's
memory list, which keeps one SRAM type, the 256 x 128, for the tile caches of all its
blocks. Every other unit, the register map and ``ID`` (0x4552_4302) are release 3.0's, with
``CORDIC_ITERATIONS`` = 12, and the locked bench is unchanged. The changed tile cache bench
fails on release 3.0's tile cache (``make tile-cache-release-3-0``)::

   ERROR edge 12: bank 0 written 2 times for one word
   ERROR edge 1202: bank 0 read 2 times for one window
   ERROR edge 16350: fill engine cache: bank 1 written 2 times for one word

The changes:

- ``sram_256x128`` replaces ``sram_256x64``; ``tile_cache`` instantiates eight banks,
  bank 2 (y mod 4) + (w mod 2), and writes and holds 120 sample bits of each 128-bit word
  (bits 63:60 and 127:124 are written as zero).
- ``tile_cache``: the column decode gives the word phase, the twelve-way lane offset and the
  use of each of the two word phases; the read stage selects two words of a row phase from
  its pair of banks and aligns four samples by one of twelve offsets.
- ``tile_cache``: a lane is granted when its bank's read in that cycle repeats the held word
  (``read_fresh`` low), and the bank address register then takes the write address (design
  review B2). The workload's throughput on the top-level bench went from 0.8386 with the
  old grant rule to 0.8764.
- ``fill_engine``: the write buffer keeps four beats as two word lanes of 120 bits, one word
  of each beat in each lane; ``parnaiba_erc`` carries the two-lane write ports.

Synthesis gives 58,531 cells and 17,161 registers (release 3.0: 58,583 and 17,283). On the
top-level bench every run passes unchanged, and the workload gives 0.8764 samples per cycle.

Release 5.0
-----------

Release 5.0 changes the fill engine's AXI ports and the output packer's output stage for the
1.333 GHz grade (implementation plan, 1.333 GHz grade, Port registers). The reason is the
port budgets, which stay in absolute time: at 750 ps an AXI input has 243 ps inside the
block and ``out_ready`` 368 ps, and release 4.0's worst paths were inputs into logic that
took hold delay cells as well (run 055). Cell choice and threshold close every path inside
the block (run 055, synthesis at 750 ps), so no other unit changes. The function at the
ports, the register map, ``ID`` (0x4552_4302), the AXI burst form and the bank latency (three
cycles on every bank) are kept, and the locked bench passes unchanged.

================================  ==========================  =========  ========  ===================================
Path at SS                        Endpoint now                Before     After     Change
================================  ==========================  =========  ========  ===================================
``axi_rresp[1]`` to               ``beat_error``              -44.0 ps   +25.7 ps  error flag is a gate of the beat
``u_fill_engine.axi_error``                                                        registers, the pin a plain capture
``axi_arready`` to the burst      ``port_addr`` (hold mux)    -40.7 ps   +14.7 ps  AR skid entry: the pin selects only
clock gate                                                                         next valid flags and the hold
``axi_rvalid`` to ``axi_rready``  ``beat_valid``              -34.4 ps   +61.3 ps  ready counts a beat in every cycle
                                                                                   in which it is set
``out_ready`` to the used-entry   ``out_data`` (hold mux)     -29.9 ps   +49.0 ps  output skid entry, the rows see
count                                                                              its registered ready
================================  ==========================  =========  ========  ===================================

Before is the sign-off's slack on release 4.0's layout at 750 ps (run 055). After is the
router's timer on the flow's extraction of the main line's first routed layout of the grade
(run 057), which read release 4.0's worst path 5.0 ps better than the sign-off.

The changes:

- ``fill_engine``: the beat registers (``beat_valid``, ``beat_id``, ``beat_data``,
  ``beat_error``, ``beat_resp_low``) are the R channel's port registers. Their clock gate is
  enabled by the ``axi_rready`` register, and ``axi_error`` and ``axi_decode_error`` are gates
  of them, so STATUS still follows an error beat by two cycles.
- ``fill_engine``: ``axi_rready`` takes a beat as arriving in every cycle in which it is set
  (``entry_free``), so that ``axi_rvalid`` is off its path.
- ``fill_engine``: the burst registers hand each burst to an address port stage with a skid
  entry (``address_skid_valid``, ``address_skid_addr``, ``address_skid_id``) and the port
  registers ``port_addr`` and ``axi_arid``. ``axi_arready`` feeds only ``axi_arvalid``,
  ``address_skid_valid``, ``address_done`` and the hold of the port registers.
- ``output_packer``: a skid entry (``skid_valid``, ``skid_data``) behind ``out_valid`` and
  ``out_data``. The rows see ``skid_valid`` as their ready, so ``out_ready`` reaches neither
  the row pointers nor the used-entry count.

An address port without the skid entry, which loaded the next burst only while
``axi_arvalid`` was low and left one idle cycle between bursts, was tried first. It passed
every run of the locked bench but ``decode_error``, whose sweep looks for an error beat in
the cycle of a STATUS write and hit it for 64 of 90 seeds and periods against release 4.0's
71, not on seed 1. The skid entry keeps the bursts back to back and passes every run.

Synthesis gives 59,645 cells and 17,305 registers (release 4.0 at 750 ps: 59,237 and
17,161). On the top-level bench every run passes unchanged, and the workload gives 0.8746
samples per cycle (release 4.0: 0.8764).
