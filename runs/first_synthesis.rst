First synthesis
===============

We synthesized the full RTL with ``make synth`` (Yosys with read_slang, the
slow Liberty, the four SRAM Liberty files as black boxes, ABC mapped for a
5 ns delay target without its buffering). The units keep their own modules,
so every cell below is counted in the unit that owns it. Flops are counted
before scan replacement. Buffers and ties are counted apart, because
placement and repair change them.

We ran both ends of the accepted range of ``OPEN_BLOCKS``:

===================  =======  =======
figure               20       32
===================  =======  =======
cells                24,822   28,268
flops                7,833    8,625
area (um2)           560,936  625,665
===================  =======  =======

Only the coalescer moves, by about 290 cells a block. Even at 32 blocks the
design is below the planned 31,000 cells, so we keep ``OPEN_BLOCKS`` at 32,
the plan's default and the closest setting to the target.

Cells by module at 32 blocks (``build/base/synth/cells.txt``):

===================  ======  =====  ========  =========
module               cells   flops  buffers   area (um2)
===================  ======  =====  ========  =========
store_coalescer      10,471  2,592         2    205,624
remote_load_path      4,604  1,007         2     85,371
target_service        3,101    956         2     70,279
block_engine          2,629    887         2     62,189
request_mapper        2,131  1,196         2     70,635
network_interface     1,929    843         2     51,887
count_table           1,571    430         2     33,000
config_regs           1,011    424        50     27,420
memory_port             808    288        65     19,135
reset_sync                4      2         1        123
gaur_bte (top only)       9      0         0          0
total                28,268  8,625               625,665
===================  ======  =====  ========  =========

The flops are a larger share than the plan's 7,000 in 31,000, so the scan
cells (63.5 um2 against 49 um2 for the plain flop) raise the area by about
125,000 um2. Synthesis takes about 20 s.

The RTL was still changing while we measured, so these counts will move a
little until RTL freeze.
