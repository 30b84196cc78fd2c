========================================
r17  Cells added by the release 1.2 layout
========================================

Release 1.2 was rebuilt from its own commit (f512c55) in a build folder of its
own: both release 1.1 levels, then the first ECO on the release's routed top.
The bank's GDS and the release 1.1 top's GDS equal the digests of run r12
(ca52ebc8 and cb4b10fe), and the ECO'd top holds the 48,884 cells of run r16.
``flow/added_cells.tcl`` read the final databases of the bank and the ECO'd
top, and ``scripts/added_cells.py`` turned its rows into the tables below,
with the routed DEFs for the wire by layer. The same tables were read from
the release 1.2 RTL built by the release 1.2 flow at this job's first commit
(the bank the same to the digest, the top with 47,805 cells), before any
flow change.

Cells are named by the step that added them: hold cells by hold repair, port
buffers by the port buffering, repeaters of the timing step by timing-driven
placement and setup repair (rebuffer), and those of the design step by slew,
load and length repair. A hold cell is traced back to the registers, memory
pins and ports that feed it and forward to the ends it serves, and gets the
first cause that fits in the order output port, scan link (the end is an SI
pin), input port, memory pin, internal path.

1 Classes
=========

The following table gives the layout's own cells of each level.

=====================  ============  =======  ============  =======
Class                  Bank cells    um2      Top cells     um2
=====================  ============  =======  ============  =======
hold cells             2,062         177.4    2,865         251.9
port buffers           705           59.9     788           63.6
repeaters, timing      773           61.3     10,440        829.2
repeaters, design      8             0.6      2,493         287.3
clock tree cells       233           38.5     648           113.0
=====================  ============  =======  ============  =======

Four banks and the top hold 32,358 layout cells of the 130,712 routed ones.
Synthesis placed the bank's 304 and the top's 1,837 clock gates as ICGx1, and
the tree step resized them up, which added 11.7 um2 in the bank and 150.8 um2
in the top.

2 Hold cells
============

The following table gives the hold cells by cause and by the clock of the end
they serve.

=============  ========  ===========  ===========
Cause          Clock     Bank cells   Top cells
=============  ========  ===========  ===========
input port     clk_a     379          696
input port     clk_b     445          716
memory pin     clk_a     405          279
memory pin     clk_b     364          127
scan link      clk_a     203          597
scan link      clk_b     264          318
scan link      clk_cfg                1
output port                           57
internal       clk_a     1            62
internal       clk_b     1            12
=============  ========  ===========  ===========

In the bank, 663 of the 769 memory-pin cells sit on the write data inputs
(din0) of the buffer memories, which need 50 ps of hold, and the rest on
addresses. At the top the memory pins are the tables' write data and address
(318 and 60 cells) and the banks' pins. An input port path at the top, timed
at the fast corner on the final database of trial e2 (run r18) with
placement estimates of the wires, shows why input ports take about four
cells a bit: the data are launched at the mean
arrival (229.1 ps, early) and the port register is clocked at 264.0 ps (late,
with the 5% derate on its own branch of the 11-level tree), so the path needs
about 45 ps, and a BUFx2 gives 11.4 ps.

.. code-block:: text

   229.11 ^ u_side_a.u_egress.g_staging[1].u_staging.entry[106]$_DFFE_PP_/CLK (reference)
   246.69 v input100/Y (BUFx2_ASAP7_75t_R)
   296.68 v hold90959/Y (BUFx2_ASAP7_75t_R)      4 hold cells
   263.99 ^ u_side_a.u_ingress.i0_data[5]$_DFFE_PP_/CLK
    24.42   slack (MET)                           setup of the same path +274.2 ps

The bank's hold aim of 15 ps padded every end under it, the input ports'
200 ps share and the scan links among them.

3 Repeaters
===========

The following table gives the top's repeaters by the class of the net they
serve and its span (source and loads, half perimeter). Bank buses are nets
that reach a bank pin.

==========  ==============  ============  ============
Class       Span            Timing step   Design step
==========  ==============  ============  ============
bank bus    under 150 um    172           83
bank bus    150 to 300 um   3,388         1,205
bank bus    over 300 um     3,303         841
port net    over 300 um     835           125
logic net   any             2,627         233
macro pins  under 150 um    72            1
==========  ==============  ============  ============

Of the timing step's cells, 6,040 are inverters in pairs (INVx1 to INVx4).
Their output nets run 31.7% of their wire on M4, 28.2% on M6, 22.8% on M2 and
8.9% on M3. Timing-driven placement bought them at overflows of 0.3 and 0.18,
while cells still moved, and the placed top showed chains with two and three
inverters stacked at one place. The bank's 781 repeaters serve nets under
150 um, mostly of its logic.

4 Port buffers
==============

Every port that switches has one buffer, as sign-off asks: at the top the A
and B streams (147 each way), time (64) and credits (20); in the bank the
write buses (179 and 164), the push buses (144 each) and the records (23).
They were BUFx3 SLVT, the flow's choice. The clock tree cells are LVT BUFx4
to BUFx12.

5 Changes planned
=================

The implementation plan, in its size section, gives for each class the change
that should remove it and why; run r18 records the trials.
