===============================
Hameln-RLT Verification Plan
===============================

1 Approach
==========

The block is verified from its ports by one self-checking testbench,
``tb/hameln_rlt_tb.sv``, run under Verilator. The reference model in
``model/`` is written from the interface and fit specifications. Its
generator writes the stimulus and the expected table entries of each
scenario into ``tests/cases/``, and the testbench replays them and compares
every entry that it looks up with the model's. The testbench reaches nothing
inside the design.

2 Case files
============

Each scenario NAME has two files, read with ``$readmemh``. Both are written
by ``model/gen_cases.py`` and end with a word of all ones.

``NAME.ops.hex`` holds 64-bit operations, executed in order. Bits 63:60 give
the operation.

======  ===============  =================================================================
Code    Operation        Fields
======  ===============  =================================================================
0       sample           Bits 4:0 slot, 10:5 step, 14:11 channel, 22:15 beats less one,
                         46:23 count. The testbench sends a sample of that many beats
                         whose ones add up to the count.
8       barrier          Bits 15:0. Wait until ``FITS_DONE`` reaches this value, then
                         look up and compare every entry of the current barrier index,
                         and move to the next index.
9       ring write       Bits 39:32 address, 31:0 data. Wait for all sent samples to
                         close, then write the register and require status OK.
10      commit wait      Wait until ``STATUS.commit_pending`` is clear.
11      idle             Bits 15:0 cycles with no beat.
12      counter check    Bits 19:16 counter index, 15:0 expected value.
======  ===============  =================================================================

Samples on different channels may be interleaved at beat level, and those of
one channel are sent in file order. A scenario keeps every slot on one
channel between barriers, so any such interleaving gives the model's result.

``NAME.entries.hex`` holds 80-bit words: bits 63:0 the entry, 73:64 the
group, and 79:74 the barrier index at which it is checked.
