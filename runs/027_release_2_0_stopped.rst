027 First release run of the grade, stopped at the pin table
============================================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 96f0ad9, with no build
folder, rebuilt release 1.1's layout (its DEF matched the released checksum) and then
stopped before synthesis::

   python3 scripts/pin_table.py build/release_1_1/build/flow/eco/6_final.def
       .../build/flow/pins.tsv --source "release 1.1's routed layout (commit 99a3ef5)"
   FileNotFoundError: [Errno 2] No such file or directory: '.../build/flow/pins.tsv'

``make check-pin-table`` writes its copy of the table into the flow folder, which a fresh
clone does not have before synthesis; in the working tree runs 025 and 026 had one. The
target now makes the folder first. Nothing else ran, so no figure was measured.
