.. ============================================================================
.. interface.rst  Plateau-BRU ports, registers and stream rules
.. ============================================================================

===================================
Plateau-BRU Interface Specification
===================================

1. Overview
===========

Plateau-BRU has one 32-bit AXI4-Stream input, which carries both sweeps of
every PRI and the configuration packets, and one 32-bit AXI4-Stream output,
which carries the merged bins, one status word per PRI and the replies to
register reads. It runs on one clock, ``clk_i``, and has one reset, ``rst_ni``.
The function behind the ports is given in the Plateau-BRU Block Specification.

2. Ports
========

The ports are listed in the following table. The edge is the side of the
outline on which the pin is placed.

======================  ====  =====  ======  ========================================================
Port                    Dir   Width  Edge    Description
======================  ====  =====  ======  ========================================================
``clk_i``               in    1      left    Clock, 140 MHz in ``func`` mode, 25 MHz in ``shift``
``rst_ni``              in    1      left    Reset, active low, asserted asynchronously
``s_axis_tdata_i``      in    32     left    Sample or configuration word
``s_axis_tuser_i``      in    4      left    Beat marks (section 3.1)
``s_axis_tlast_i``      in    1      left    Last beat of a sweep or of a configuration packet
``s_axis_tvalid_i``     in    1      left    Input handshake
``s_axis_tready_o``     out   1      left    Input handshake
``m_axis_tdata_o``      out   32     bottom  Merged bin, status word or reply word
``m_axis_tuser_o``      out   2      bottom  Word type (section 4.1)
``m_axis_tlast_o``      out   1      bottom  Status word, or last word of a reply
``m_axis_tvalid_o``     out   1      bottom  Output handshake
``m_axis_tready_i``     in    1      bottom  Output handshake
``scan_en_i``           in    1      left    Scan enable, 0 in ``func`` mode
``test_mode_i``         in    1      left    Test mode, bypasses the reset synchronizer, 0 in ``func``
``scan_in_i``           in    8      left    Scan chain inputs
``scan_out_o``          out   8      bottom  Scan chain outputs, tied low before scan insertion
======================  ====  =====  ======  ========================================================

3. Input stream
===============

3.1 Beats
---------

A beat with ``s_axis_tuser_i[3]`` = 0 is a sample beat, and one with
``s_axis_tuser_i[3]`` = 1 is a configuration beat. The fields are listed
below.

=======================  =============================================================
Field                    Meaning
=======================  =============================================================
``tdata[13:0]``          Sample I, 14 bits signed
``tdata[29:16]``         Sample Q, 14 bits signed
``tdata[15:14]``,        Ignored on sample beats, so the source may sign-extend
``tdata[31:30]``
``tuser[0]``             Sample beat: sweep start. Configuration beat: packet header
``tuser[1]``             Sweep type, 0 short and 1 long, read on the sweep start only
``tuser[2]``             Noise gate
``tuser[3]``             Configuration beat
``tlast``                Last beat of a sweep or of a configuration packet
=======================  =============================================================

3.2 Sweeps
----------

A sweep is the sample beats from a beat with ``tuser[0]`` = 1 to the beat with
``tlast``, or to its expected count. The leading beats with ``tuser[2]`` = 1,
starting with the sweep start itself, are its noise gates. At most 256 noise
gates count, and further leading noise gates are ignored. From the first beat
with ``tuser[2]`` = 0 on, every beat is a signal sample, whatever ``tuser[2]``
says. The expected number of signal samples is ``n_bins`` + B - 1 for a short
sweep (B = ``short_len``) and ``n_bins`` + 28·\ ``LANES`` - 1 for a long sweep,
with the settings that the PRI took at its start. At the default settings these
are 259 and 311 for ``bru`` (two lanes), 259 and 339 for ``bru_l3`` (three
lanes), and 259 and 367 for ``bru_l4`` (four lanes).

A PRI is a short sweep, followed by a long sweep when the PRI is merged. A
sweep of the wrong length, a sweep start inside an open sweep, a sample beat
outside any sweep, a PRI without its long sweep and a long sweep without its
PRI do not stop the stream. Their outcomes and status flags are listed in the
block specification, section 6.

3.3 Acceptance
--------------

Out of reset, ``s_axis_tready_o`` is high whenever the input register is free.
It falls in the cycle after a sample beat is accepted and rises in the cycle
after the beat is taken at the start of a slot. Every sample beat takes one
slot of 28 cycles, a dropped beat included, whose slot stays empty. A beat
dropped during padding takes the padding slot rather than a slot of its own.
A sample accepted while the slot counter is stopped starts a slot in the next
cycle, and one accepted while it runs waits for the next slot. With samples
offered back to back, one sample is therefore accepted every 28 cycles.
Configuration beats are accepted in any cycle in which ``s_axis_tready_o`` is
high, one a cycle, and never lower it.

The first beat of a short sweep is held in the input register, with
``s_axis_tready_o`` low, while the output stage has a PRI queued that it has
not started, or is sending a PRI whose ``n_bins`` is larger than the new PRI's.
This protects the short sweep RAM, and no beat is lost.

4. Output stream
================

4.1 Words
---------

Every output word carries its type in ``m_axis_tuser_o``, as listed below.

==================  ===============================  ==============================
``m_axis_tuser_o``  Word                             ``m_axis_tlast_o``
==================  ===============================  ==============================
0                   Bin, ``{Q[15:0], I[15:0]}``      0
1                   Status word (section 6)          1
2                   Reply word (section 5.3)         1 on the last word of a reply
==================  ===============================  ==============================

A merged PRI sends bins 0 to ``n_bins`` - 1 and then its status word. A
short-only PRI does the same with unit-gain short bins. An abandoned PRI sends
nothing.

4.2 Order and flow control
--------------------------

Bins and status words pass through an output FIFO of five entries into the
port register and leave in PRI order. A reply word is sent only in a cycle in
which no FIFO word is waiting, so reply words may fall between the bins of a
PRI. A word presented with ``m_axis_tvalid_o`` high stays on the port, with its
``tuser`` and ``tlast``, until it is accepted.

The bins of a PRI are read from the RAMs on a fixed slot schedule whatever
``m_axis_tready_i`` does. A bin is dropped when four bins are queued, with or
without a status word among them, or when all five places are taken, and the
PRI's status word counts it (bits [7:0]). Bins never take more than four
places, so a stall of up to four slots loses nothing and a bin never displaces
a queued status word. A word that arrives in the cycle in which a word moves
to the port sees the FIFO before that move. With ``m_axis_tready_i`` high, one
bin is sent every 28 cycles.

A status word that finds all five places taken is lost, which takes a stall
that outlasts both the status word of one PRI and every bin of the next. The
loss sets STATUS_LOST (bit 18 of the status word), which is kept until the next
status word enters the FIFO. That status word carries the flag, and its entry
clears it. The flag does not count losses, so status words lost in a row give
one flagged status word, and the dropped count and other flags of a lost
status word are not passed on. Status words are due one at a time, each in
the cycle after the last bin of its PRI, so a loss and the entry of a status
word never fall in the same cycle, and a loss is always reported by a later
status word. A reset clears the flag.

For example, when ``m_axis_tready_i`` falls while the port is idle before PRI
n and rises after the status word of PRI n + 1 is due but before the first
bin of PRI n + 2, PRI n sends bins 0 to 4 and its status word with
``n_bins`` - 5 dropped, PRI n + 1 sends nothing, and the status word of PRI
n + 2 carries STATUS_LOST. The status word of PRI n + 3 has it clear again,
unless another status word was lost in between.

5. Registers and packets
========================

5.1 Register map
----------------

Registers are 32-bit words in a 12-bit address space. Writes go to shadow
registers, which the input side takes at the next PRI start (section 7), and a
read returns the shadow value. The map is listed below. Bits not listed read
as 0 and ignore writes.

=================  ================  ======  ============================================  ===============
Address            Name              Access  Fields                                        Reset
=================  ================  ======  ============================================  ===============
0x000              ``CTRL``          RW      [0] ``range_mode`` (1 short-only),            0x0000_0000
                                             [1] ``coef_bank`` (active bank)
0x001              ``N_BINS``        RW      [8:0] ``n_bins``                              0x0000_0100
0x002              ``OV_START``      RW      [7:0] ``ov_start``                            0x0000_0020
0x003              ``OV_END``        RW      [7:0] ``ov_end``                              0x0000_00DF
0x004              ``SHORT_CFG``     RW      [1:0] ``short_len`` - 1,                      0x0000_0003
                                             [5:4] ``short_shift``
0x005              ``LONG_SHIFT``    RW      [4:0] ``long_shift``                          0x0000_0008
0x006              ``STATS_CFG``     RW      [3:0] ``stats_shift``, [6:4] ``smooth_k``     0x0000_0038
0x007              ``OUT_SHIFT``     RW      [2:0] ``out_shift``                           0x0000_0000
0x008              ``NOISE_GAIN_S``  RW      [15:0] short noise gain, unsigned Q8.8        0x0000_0100
0x009              ``NOISE_GAIN_L``  RW      [15:0] long noise gain, unsigned Q8.8         0x0000_0100
0x010              ``GAIN_I``        RO      [30:0] latest G_I, Q2.14 sign-extended        0x0000_4000
0x011              ``GAIN_Q``        RO      [30:0] latest G_Q, Q2.14 sign-extended        0x0000_0000
0x012              ``WEIGHT``        RO      [15:0] latest w, unsigned Q0.16               0x0000_8000
0x013              ``NOISE_S``       RO      [15:0] latest N_S                             0x0000_0000
0x014              ``NOISE_L``       RO      [15:0] latest N_L                             0x0000_0000
0x015              ``ID``            RO      [27:24] lane count ``LANES``,                 0x0242_5255
                                             [23:0] 0x42_5255                              (``LANES`` = 2)
0x100 + 32·l + k   ``COEF``          RW      [9:0] hI, [19:10] hQ of tap 28·l + k          none
=================  ================  ======  ============================================  ===============

The lane field of ``ID`` reads 2 in ``bru``, 3 in ``bru_l3`` and 4 in
``bru_l4``, so the register reads 0x0242_5255, 0x0342_5255 and 0x0442_5255.

``COEF`` covers lanes l = 0 to ``LANES`` - 1 and taps k = 0 to 27, and it
addresses the bank that is not active. Every other address is unmapped. Writes
to read-only and unmapped addresses are ignored. Bit 31 of a register value is
always 0, so it cannot be mistaken for an error word. The read-only registers
show the solver's and the noise estimator's latest results, which may belong
to a PRI whose output has not started.

The coefficient space is 0x100 to 0x17F, with the lane in address bits [6:5]
and the tap in bits [4:0]. Which of its addresses hold a tap at each lane
count is listed below. An address without a tap reads as 0x8000_0002 and
ignores writes, and it is never refused during a long sweep, because no
coefficient RAM access is made for it.

=========  ============================  =========================================================
``LANES``  Addresses with a tap          Addresses without a tap
=========  ============================  =========================================================
2          Taps 0 to 27 of lanes 0, 1    Taps 28 to 31 of lanes 0 and 1, lanes 2 and 3
                                         (0x140 to 0x17F)
3          Taps 0 to 27 of lanes 0 to 2  Taps 28 to 31 of lanes 0 to 2, lane 3 (0x160 to 0x17F)
4          Taps 0 to 27 of lanes 0 to 3  Taps 28 to 31 of every lane (0x11C to 0x11F, 0x13C to
                                         0x13F, 0x15C to 0x15F and 0x17C to 0x17F)
=========  ============================  =========================================================

At four lanes every lane field names a lane, so the only coefficient addresses
without a tap are taps 28 to 31. An address past lane 3, such as 0x19B for
lane 4 and tap 27, lies outside the coefficient space and is an unmapped
register address. Lanes 0 to 2 are held in bits [59:0] of the first
coefficient RAM, 20 bits a lane, and lane 3 in bits [19:0] of a second RAM
of the same size, which is built only at four lanes. Both RAMs take the same
word address (bank·32 + k). A write to lane 3 writes bits [19:0] of the second
RAM alone, and a read of lane 3 returns those bits as [19:0] of the reply
word, with [31:20] at 0, in the same way as a read of lanes 0 to 2 returns
its field of the first RAM. The second RAM's bits [63:20] are never written
or read.

5.2 Packets
-----------

A configuration packet starts with a header beat (``tuser[3]`` = 1,
``tuser[0]`` = 1), whose fields are listed below.

================  ===================================================
Header field      Meaning
================  ===================================================
``tdata[31]``     1 read, 0 write
``tdata[23:16]``  Word count minus 1 (1 to 256 words)
``tdata[11:0]``   Start address, incremented for every word (0xFFF wraps to 0x000)
================  ===================================================

A write header is followed by its data beats (``tuser[3]`` = 1,
``tuser[0]`` = 0), with ``tlast`` on the last. A write packet that ends with
``tlast`` before its count has written the beats received. A header while a
write packet is open closes that packet without a flag, and a write header
with ``tlast`` opens none. A read is a header beat alone, with ``tlast``. Bits
of a header outside the three fields are ignored.

Configuration data beats while no write packet is open are dropped and set
CFG_DROP. This covers beats before any header, after a reset in mid-packet,
beyond the count, and after a read header.

5.3 Replies
-----------

A read returns one reply of ``count`` words on the output stream
(``m_axis_tuser_o`` = 2), with ``tlast`` on the last word. Each word is
either a register value (bit 31 = 0) or one of the error words below.

=============  ========================================================
Word           Meaning
=============  ========================================================
0x8000_0001    Coefficient RAM busy with a long sweep (section 7)
0x8000_0002    Unmapped address
=============  ========================================================

Only one reply is handled at a time. A reply is pending from the acceptance of
its header until its last word has moved to the output port. A read header
accepted while a reply is pending is dropped without a reply and sets
READ_DROP. A reply of N words holds the port for at least N cycles after its
header, and its end then depends on the bins waiting and on
``m_axis_tready_i``. A read header accepted close to the end of the previous
reply may find it pending or finished, so that order is free.

6. Status word
==============

Every PRI that is not abandoned ends with one status word, whose fields are
listed below.

=======  ================  ============================================================
Bits     Field             Meaning
=======  ================  ============================================================
[7:0]    dropped           Bins of this PRI dropped at the output FIFO, saturating at 255
8        SHORT_ONLY        The PRI ran in short-only mode
9        STATS_INIT        Statistics were written directly (first PRI after a change)
10       SP_ZERO           ΣP was 0, previous G and w kept
11       CFG_REJECT        The shadow set was refused at this PRI's start
12       COEF_REFUSED      A coefficient beat was refused
13       CFG_DROP          A configuration data beat was dropped
14       LEN_ERR           A sweep of this PRI had the wrong length
15       NOISE_MISS        A sweep of this PRI had no noise gates
16       PRI_DROP          An earlier PRI was abandoned, or a long sweep was dropped
17       READ_DROP         A read header was dropped
18       STATUS_LOST       A status word was lost at the output FIFO since the previous
                           status word entered it (section 4.2)
[23:19]  (reserved)        0
[31:24]  sequence          PRI starts since reset, modulo 256, abandoned PRIs included
=======  ================  ============================================================

Flags 12, 13 and 17, and flag 16 for a dropped long sweep, record events on
the input side. They collect until the end of a PRI's input, are then captured
into that PRI and cleared, and later events go to the next PRI. The input of a
short-only PRI ends with its last short sample and that of a merged PRI with
its last long sample. The end is the slot start of that sample (the cycle
before ``s_axis_tready_o`` rises again), or that of the last padding sample
when the sweep was padded, and an event in that cycle goes to the next PRI.
An event within two slots of the end of padding may go to either PRI. Flags
14 and 15 belong to the PRI whose sweep had the fault, flag 16 for an
abandoned PRI to the PRI that replaced it, and flag 11 to the PRI at whose
start the set was refused. Flag 18 records a loss at the output FIFO and goes
to the first status word that enters the FIFO after it.

7. Configuration timing
=======================

The input side takes the whole shadow set at every PRI start, that is at the
first beat of a short sweep, after checking it against the rules of the block
specification, section 5. A set that breaks them is refused as a whole
(CFG_REJECT). A write of ``coef_bank`` swaps the banks at the next PRI start.
``long_shift`` and the bank reach the long compressor at the start of that
PRI's long sweep.

Coefficient beats (write data, and the fetch of each reply word of a
coefficient read) are refused from the acceptance of the first beat of a long
sweep until 64 cycles after the end of the slot of its last sample, padding
included. For a long sweep that is dropped because no PRI waits for it, the
window ends 64 cycles after the beat that ends the sweep. A refused write is
discarded, a refused read word is 0x8000_0001, and COEF_REFUSED is set. The
refusal starts in the cycle that accepts the long beat, so a fetch that falls
in that cycle is refused as well, and every reply keeps its count of words and
its TLAST. Word i of a coefficient read whose header is accepted in cycle h is
fetched no earlier than cycle h + i + 1. Depending on the slot
phase, the slot of the last sample ends 29 to 56 cycles after the acceptance of
the sweep's last beat, plus 28 cycles for every padded sample. A coefficient
beat accepted within 100 cycles of the window's end may therefore be refused or
served. A coefficient read that is still fetching its reply when a long sweep
starts may have its later words refused, since the fetches also wait for the
output port.

The coefficient RAM is not initialized by power-up or reset. Both banks must
be written through packets before a long sweep uses them, and a long sweep
that reads an unwritten tap gives undefined bins.

8. Concurrent requests
======================

Requests that can meet on one address or resource have the outcomes listed
below. Where the stream order decides, a beat accepted earlier acts first.

======================================  ===================================================================
Requests                                Outcome
======================================  ===================================================================
Register write and PRI start            Stream order decides. A write accepted before the first beat of a
                                        short sweep applies to that PRI, and a later one to the next PRI.
Register write while its PRI is sent    The PRI being sent keeps the settings that the output stage
                                        latched when it started it, and the write applies from the next
                                        PRI start.
Register read and an earlier write      The read returns the written shadow value.
Reply word and a later write            Each reply word is fetched when it is formed, so the later words of
                                        a pending reply may show either value. The order is free.
Read-only register and a solve          A read of ``GAIN_I``, ``GAIN_Q`` or ``WEIGHT`` within 320 cycles
                                        after the sample that completes gate ``ov_end``, or of ``NOISE_S``
                                        or ``NOISE_L`` from a sweep's last noise gate until 92 cycles after
                                        the acceptance of the beat that ends its gates (its first signal
                                        sample, the next sweep start, or the last gate itself when it
                                        carries ``tlast``), returns the old or the new value. The order is
                                        free.
Coefficient access and long sweep       Refused inside the window of section 7, served outside it. The
                                        long compressor is not disturbed.
Coefficient access and bank swap        Stream order decides. Writes and read headers accepted before the PRI
                                        start address the old inactive bank, and later ones the new inactive
                                        bank. Every word of a read comes from the bank that was inactive when
                                        its header was accepted.
Short and delay RAM, read and write     Fixed slot phases (block specification, section 4.2). No entry is
                                        overwritten before the output stage has read it, and the PRI-start
                                        wait keeps a short sweep behind the bins still to be read.
Bins, status words and replies          Bins and status words keep PRI order in the FIFO. A reply word goes
                                        out only when no FIFO word waits. A word on the port is held until
                                        accepted.
Bin and full FIFO                       The bin is dropped and counted in its PRI's status word.
Status word and full FIFO               The status word is lost, and the next status word that enters the
                                        FIFO carries STATUS_LOST. One status word is due at a time, so a
                                        loss and an entry never fall in the same cycle.
Read header and pending reply           The header is dropped and READ_DROP is set.
Reset and open packet                   The packet ends, and its remaining data beats are dropped with
                                        CFG_DROP. Registers written before the reset return to their reset
                                        values, and coefficient words already written stay in the RAM. A
                                        data beat accepted in the cycle before the one in which ``rst_ni``
                                        falls may be lost.
Reset and PRI in progress               The PRI and every word not yet sent are lost, including a word held
                                        on the output port.
======================================  ===================================================================

9. Reset
========

``rst_ni`` is asserted asynchronously and released through a two-stage
synchronizer inside the block, so the ports leave reset two rising edges of
``clk_i`` after ``rst_ni`` rises, and ``s_axis_tready_o`` is high from the
third. ``s_axis_tready_o`` and ``m_axis_tvalid_o`` fall with ``rst_ni`` and
stay low until that release. The rest of the block is reset at the first
rising edge of ``clk_i`` after ``rst_ni`` falls, not at once, and leaves reset
one edge after the ports, so that every SRAM pin changes only at a rising edge
of ``clk_i``. ``rst_ni`` must therefore be held low for at least one period of
``clk_i`` with the clock running. The first beat offered after the release is
accepted in the first cycle in which ``s_axis_tready_o`` is high.

After a reset every register holds its reset value, the active bank is 0, the
PRI sequence number starts at 0, STATUS_LOST is clear and the first merged PRI
writes the statistics directly. The coefficient RAM keeps its taps. A data
beat of a packet that was open at the reset is dropped with CFG_DROP, and a
sample beat of a sweep that was open is dropped until the next sweep start.

10. Integration notes
=====================

10.1 Clock and reset
--------------------

The block takes one clock, from the SoC clock generator, at 140 MHz in
``func`` mode and at 25 MHz for scan shift on the same pin. It has no other
clock and no asynchronous interface besides ``rst_ni``. Every port budget
counts from the mean arrival of the clock at the block's registers (section
10.3), so the chip's clock tree must take ``clk_i`` as a sink whose insertion
delay is that mean (section 10.2).

10.2 Clock tree
---------------

The clock tree is described in the block specification, section 10. Its
insertion delay from ``clk_i``, the spread of the flip-flops and the advance
of the SRAM clock pins are listed below for each corner, in ``func`` mode
with propagated clocks, the OCV derates of the constraints and extracted
parasitics at nominal RC. They were read on the final database of run 27 by
``make check-clock``. The 27 spare flip-flops have their clock pins held at
tie cells and are not counted. A port register is one on a timed path from or to a
stream port.

=============================================  ===============  ===============  ===============
Figure                                         Slow             Typical          Fast
                                               1.08 V, 125 C    1.20 V, 25 C     1.32 V, -40 C
=============================================  ===============  ===============  ===============
Mean insertion delay to the flip-flops         2.031 ns         1.301 ns         0.885 ns
Earliest and latest flip-flop                  1.901, 2.205 ns  1.224, 1.407 ns  0.841, 0.953 ns
Skew over all flip-flops                       0.304 ns         0.184 ns         0.112 ns
Skew budget (block specification, section 10)  0.37 ns          0.23 ns          0.16 ns
Port registers, offset from the mean           -0.037, +0.048   -0.028, +0.024   -0.020, +0.014
Advance of the SRAM clock pins on the mean     0.489 to 0.611   0.301 to 0.386   0.197 to 0.262
=============================================  ===============  ===============  ===============

The SRAM clock pins are tapped ahead of the flip-flops on purpose, for the
read path and the macros' input hold, so their advance is not part of the
skew budget. The sign-off clock check holds the block's own port registers
within 0.5 ns of the mean in ``func`` mode and within 1.2 ns in ``shift``
mode.

Skew between a chip register on a port path and the block's mean arrival is
taken from the port budgets of section 10.3. A register that drives an input
and is clocked s ns after the mean leaves 2.9 - s ns for the chip's path to
the pin (3.6 - s ns for ``m_axis_tready_i``), and one clocked s ns before the
mean needs a path of at least s ns, because hold was checked against an input
delay of 0 ns. For an output the signs are reversed. A receiving register
clocked s ns before the mean leaves 3.6 - s ns from the pin, and one clocked s
ns after the mean needs a path of at least s ns.

10.3 Port timing by mode
------------------------

The ports are timed in both modes against the environment listed below, at
the slow, typical and fast corners with 5% OCV on cells and nets. Every delay
counts from the mean clock arrival at the block's registers. The budgets are
derived in the block specification, section 12. The layouts of run 27 meet
them at every level, ``m_axis_tready_i`` with its budget of 3.6 ns included
(block specification, section 12).

=============================================  ========================  ========================
Item                                           ``func``                  ``shift``
=============================================  ========================  ========================
Clock ``clk`` on ``clk_i``                     7.142 ns (140 MHz)        40 ns (25 MHz)
Setup and hold uncertainty                     0.21 ns and 0.05 ns       0.21 ns and 0.05 ns
``scan_en_i`` and ``test_mode_i``              held at 0 and 0           held at 1 and 1
Input delay, max and min                       2.9 ns and 0.0 ns         2.9 ns and 0.0 ns
Input delay of ``m_axis_tready_i``             3.6 ns and 0.0 ns         3.6 ns and 0.0 ns
Output delay, max and min                      3.6 ns and 0.0 ns         3.6 ns and 0.0 ns
Driving cell of every input, ``clk_i`` too     ``sg13g2_buf_4``          ``sg13g2_buf_4``
Load on every output                           20 fF                     20 fF
``rst_ni``                                     max delay 7.142 ns,       max delay 40 ns,
                                               no hold check             no hold check
=============================================  ========================  ========================

The clock uncertainty must cover the jitter of the clock generator. The input
delay of 2.9 ns applies to ``s_axis_t*_i``, ``scan_in_i``, ``scan_en_i`` and
``test_mode_i``. ``m_axis_tready_i`` comes from the detector across the die,
so its budget is that of the output stream. The output delays apply to
``s_axis_tready_o``, ``m_axis_t*_o`` and ``scan_out_o``. ``rst_ni`` has no
port budget. Its assertion is bounded to one period, and its release is
retimed inside the block in ``func`` mode and applied with the clock stopped
in test.

``scan_en_i`` and ``test_mode_i`` are held constant in both modes, so no
sign-off check times a change of either. The flow repairs the ``scan_en_i``
paths at the functional clock with the input budget of 2.9 ns, but that timing
is not signed off. The Liberty models are written in ``func`` mode with
``scan_en_i`` held at 0 and without input drivers, so that the chip's own
drivers apply. The ``shift`` mode is given by the netlist, its SPEF and
``bru_shift.sdc``.

The Liberty models give the setup that each input needs at its pin, measured
from ``clk_i``, and the chip checks its own arrival against it. For
``m_axis_tready_i`` the slow models of run 27 ask for at most 0.909 ns at
``bru``, 0.756 ns at ``bru_l3`` and 0.265 ns at ``bru_l4``, all of which an
arrival 3.6 ns after the mean clock arrival at the registers meets.

10.4 Reset and test
-------------------

Every flip-flop but the spare ones is a scan flip-flop on one of eight
chains, stitched by location after placement. Chain n runs from ``scan_in_i[n]`` to
``scan_out_o[n]``, and the lengths in the layout of run 27 are listed below.

=====  ==========  =====  ==========
Chain  Flip-flops  Chain  Flip-flops
=====  ==========  =====  ==========
0      628         4      628
1      628         5      628
2      628         6      628
3      628         7      629
=====  ==========  =====  ==========

The chains hold 5,025 flip-flops in all. The hand-off netlist contains them as
stitched, and the flow lists the order of each chain in
``build/bru/spares/scan_chains.txt``. The test pins are set in each
phase as listed below.

=====================  ===============  =============  ==============  ================================
Phase                  ``test_mode_i``  ``scan_en_i``  ``rst_ni``      ``clk_i``
=====================  ===============  =============  ==============  ================================
Functional             0                0              section 9       140 MHz
Test reset             1                0 or 1         0               stopped
Shift                  1                1              1               up to 25 MHz, 629 cycles a load
Capture                1                0              1               not timed (section 10.11)
Return to ``func``     1, then 0        0              0, then 1       running from the switch on
=====================  ===============  =============  ==============  ================================

With ``test_mode_i`` at 1 both outputs of the reset synchronizer are
``rst_ni`` itself, and ``rst_ni`` resets every flip-flop directly. It is
asserted and released with the clock stopped, and it stays high while the
chains shift. Every clock gate is open while ``scan_en_i`` is high, so every
flip-flop shifts on each rising edge. A load of 629 cycles fills every chain.
Chain 7 holds 629 flip-flops, and the others take one leading pad bit. The
shift was simulated through every chain on the netlist of the final
database of run 27 (``scripts/scan_shift.py``, 1,290 cycles, inputs changed
at the falling edge).

The SRAMs are disabled while ``scan_en_i`` is high and while the block is in
reset, so neither a shift nor a test reset reads or writes them. In a capture
cycle they follow the scanned state and may be accessed, so a pattern
generator must take their outputs as unknown. Their BIST ports are tied off
inside the block, and the chip has no test access to them.

To return to ``func`` mode, ``rst_ni`` is asserted while ``test_mode_i`` is
still 1, ``test_mode_i`` is then set to 0, and ``rst_ni`` is released with the
clock running. At the switch the ports' reset multiplexer has both inputs low.
The multiplexer of the rest of the block selects a synchronizer flip-flop that
holds whatever test mode left in it, and that flip-flop takes its reset value
only at a rising edge of ``clk_i``. At least one rising edge must therefore
come with ``rst_ni`` low after ``test_mode_i`` falls and before ``rst_ni``
rises. The block then leaves reset through the synchronizer as in section 9.
This order follows from the design of the synchronizer and was not simulated.

10.5 Outline, pins and supplies
-------------------------------

The block is an L-shaped macro: a W by H bounding box (W = 1.5·H) with its
upper right corner, 0.4·W by 0.45·H, cut out for the waveform generator. The
frozen W and H are given in the block specification. Input stream, clock,
reset and test inputs are on the left edge. Output stream and scan outputs are
on the bottom edge, between the statistics RAM and the short sweep RAM. No pin
lies on the notch edges, and the notch is free of cells, wires and power
shapes.

Signals use Metal1 to Metal5. The supply pins VDD and VSS are the TopMetal1
vertical straps of the block's grid, and TopMetal2 is left to the chip. The
SRAM array supply is tied to VDD inside the block. The hand-off views are the
GDS, the LEF, Liberty models at the slow and fast corners, the scan-inserted
netlist, its SPEF and the SDC of each mode.

The LEF abstract (``build/bru/views/bru.lef``, written by
``scripts/abstract_lef.py`` from OpenROAD's abstract) gives the L as a polygon
on the OVERLAP layer, so that the chip may place cells in the notch, and
obstructions over the L alone on Metal1 to Metal5 and their vias up to
TopVia1. TopMetal1 holds only the supply pins, and TopVia2 and TopMetal2 are
free over the whole block. Each signal pin carries its antenna figures inside
the block: the gate area and diffusion area on its net (input buffers,
antenna diodes and output drivers), and the net's metal and cut area on each
layer, for the chip's cumulative antenna check. The script fails if the
database holds a shape in the notch, a shape above TopMetal1, or a TopMetal1
shape that is not a supply pin.

10.6 Pin positions
------------------

The signal pins of the abstract of run 27 are listed below in their order
along each edge. A position is the center of the pin shape in um from the
lower left corner of the block. Left pins are 1 um long in x and bottom pins
1 um long in y, and both are 0.2 um wide. A bus on one fixed pitch takes one
row, in which n is the bit. The bottom pins are spread evenly between the two
RAMs at about 10.9 um and put on the 0.48 um track grid of Metal2, so their
steps are 10.56 or 11.04 um and each has its own row. The table is written
from the abstract by ``make pin-table`` (``scripts/pin_table.py``).

.. include:: pin_table.rst

10.7 Supply straps and the chip grid
------------------------------------

The supply pins are the TopMetal1 straps, which run vertically over the height
of each arm. Their geometry in the abstract of run 27 is listed below, with x
the center line of a strap in um from the left edge of the block.

=================  ====================================  ====================================
Figure             VDD                                   VSS
=================  ====================================  ====================================
Width              2.20 um                               2.20 um
Pitch              75.60 um                              75.60 um
Center lines       x = 66.76 + 75.60·k                   x = 28.96 + 75.60·k
Left arm           k = 0 to 13, y = 14.90 to 1,164.46    k = 0 to 13, y = 14.90 to 1,164.46
Right arm          k = 14 to 22, y = 14.90 to 647.91     k = 14 to 22, y = 14.90 to 647.91
=================  ====================================  ====================================

The first VSS strap is centered 13.60 um inside the core edge (x = 15.36 um),
and each VDD strap lies half a pitch to the right of a VSS strap, which leaves
35.6 um between neighboring straps. Seven VSS straps between x = 860 and
1,315 um reach 0.41 um further at one or both ends. The abstract gives every
strap exactly.

TopMetal2 belongs to the chip. Its horizontal straps must cross the block's
straps of the same net and connect to them through TopVia2, which the block
leaves free. The straps of the right arm end at y = 647.91 um, under the
notch, so each net needs at least one TopMetal2 strap between y = 14.9 and
647.91 um to reach them. The straps of the left arm can be crossed anywhere
between y = 14.9 and 1,164.46 um.

The drop along a strap grows with the distance between its crossings. With
the supply current of section 10.9 spread evenly over the core (6.7 nA/um²),
a strap carries 0.50 uA for every um of its length from a 75.6 um wide
column, and a strap of TopMetal1 at 0.021 ohm/sq has 9.5 mohm/um. A strap
crossed every P um then adds at most r·i·P²/8 at the middle between two
crossings, which is 0.05 mV (0.005%) for P = 300 um. A left-arm strap fed at
one end only adds r·i·L²/2 = 3.2 mV (0.26%) over its 1,150 um. These figures
are estimates, since the current is not spread evenly over the core.

10.8 Notch and halo
-------------------

The notch, 708.6 by 531.45 um at the upper right corner (x from 1,062.9 um and
y from 649.55 um), is not part of the block. The chip may place cells and
route on every layer in it. Over the L, Metal1 to Metal5 and their vias up to
TopVia1 are obstructed, TopMetal1 carries only the supply straps, and TopVia2
and TopMetal2 are free.

The closest approach of the block's own shapes to each edge of the L, read
from the routed database of run 27, is listed below in um. Wires are measured
at their center lines, and a shape counts for an edge only where it lies
opposite that edge. On the left and bottom edges the nearest wires are those
of the port nets, which run along the edge between the pins and the core.

=================================  ================  ============  ==============
Edge                               Cells and macros  Signal wires  Supply shapes
=================================  ================  ============  ==============
Left, x = 0                        15.36             0.48 (ports)  15.36
Bottom, y = 0                      15.12             0.42 (ports)  14.49
Right, x = 1,771.5                 15.18             18.06         15.18
Top, y = 1,181                     16.76             83.96         16.13
Notch, lower edge, y = 649.55      18.29             1.91          1.64
Notch, left edge, x = 1,062.9      15.06             0.66          12.24
=================================  ================  ============  ==============

The block's cells stand at least 15 um inside every edge, so the chip needs no
placement halo for them and may place its cells against the L, in the notch as
well. The block's straps come within 1.64 um of the notch edges and its wires
within 0.66 um, so every chip shape on Metal1 to TopMetal1 must keep the layer's
minimum spacing from the L, as from any obstruction. In front of the pins
(left edge, y = 498 to 919 um, and bottom edge, x = 830 to 1,310 um) the chip
must leave room to route to 51 pins on Metal3 and 45 pins on Metal2.

10.9 Static IR drop and supply current
--------------------------------------

The static IR drop and the supply current of each rail, from the sign-off run
on the final database of run 27, are listed below. The analysis holds every
TopMetal1 strap at the supply over its whole length, with the power of each
cell and macro from the workload testbench run at the typical corner (1.20 V,
25 C).

======  ================  ============  =================  ========
Rail    Worst drop        Average drop  Worst point (um)   Current
======  ================  ============  =================  ========
VDD     0.87 mV (0.072%)  0.094 mV      1,037.33, 835.87   13.6 mA
VSS     0.65 mV (0.054%)  0.091 mV      163.16, 1,065.66   13.6 mA
======  ================  ============  =================  ========

The current is the block's total power of 16.27 mW at 1.20 V, of which the
SRAMs take 3.61 mW. The limit of 3% (36 mV) applies to the drop at the cells,
and the chip's drop at the straps adds to the block's. With the block at
0.07%, the chip's grid may take up to 2.93% at the straps if the sum is held
to 3%.

10.10 SRAM models by corner
---------------------------

The kit provides Liberty views of the three SRAM masters at three corners.
They are listed below with the standard-cell corner that each is used with.

======================  ======================  ============================================
SRAM view               Standard cells          Used for
======================  ======================  ============================================
slow, 1.08 V, 125 C     slow, 1.08 V, 125 C     Setup and hold, ``bru_slow.lib``
typical, 1.20 V, 25 C   typical, 1.20 V, 25 C   Timing at typical, power, IR drop, EM
fast, 1.32 V, -55 C     fast, 1.32 V, -40 C     Setup and hold, ``bru_fast.lib``
======================  ======================  ============================================

Power is analyzed at the typical corner only. The SRAM power, the supply
current and IR drop of section 10.9 and the idle and short-only power ratios
therefore rest on the typical view alone and are estimates, and no power figure exists at the
slow or fast corner. The fast SRAM view is characterized at -55 C and is used
with standard cells at -40 C, so the fast model mixes two temperatures.

10.11 What was not checked
--------------------------

The block was signed off on its own. The following were not run for the
block or with its views:

- Timing of a chip with the hand-off views. ``make views-check`` reads the
  Liberty models, SDC and SPEF back in OpenSTA and times one input and one
  output of each model in a small test floorplan, but the models were not
  compared with the block's flat timing.
- Routing of a chip with the abstract. The test floorplan places the block
  and a cell in its notch, and routes nothing.
- DRC and LVS of the chip. The block's own DRC and LVS pass with the SRAMs as
  black boxes. Metal density was not checked, and the block holds no metal
  fill.
- Dynamic IR drop. Only the static drop of section 10.9 was analyzed.
- Crosstalk. Neither crosstalk delay nor noise was analyzed.
- Electromigration of signal and clock nets. The DC check covers the supply
  grid only.
- Power at the slow and fast corners (section 10.10).
- Test patterns. No patterns were generated and the fault coverage is not
  known. The capture cycle, and a change of ``scan_en_i`` or ``test_mode_i``,
  are not timed by sign-off, and the return to ``func`` mode of section 10.4
  was not simulated.

11. Integration of ``bru_l3``
=============================

11.1 Differences from ``bru``
-----------------------------

The derivative ``bru_l3`` has the ports, modes, port budgets, reset and test
procedure, abstract rules and hand-off views of ``bru``, so section 10 holds
for it except for the figures of this section. Its long sweep is
``n_bins`` + 83 samples (section 3.2), and its identification register
reads 3 in the lane field. Its views are built under ``build/bru_l3/`` with
the name ``bru_l3`` in place of ``bru`` (``bru_l3.lef``, ``bru_l3_slow.lib``
and so on), and the GDS is ``build/bru_l3/spares/bru_l3.gds``. The figures
below were read on the final database of run 27, routed and repaired and
with its spare cells.

11.2 Outline and pins
---------------------

The bounding box is 1,882.5 by 1,255 um, and the notch, 753 by 564.75 um,
starts at x = 1,129.5 um and y = 690.25 um. The pins keep the edges, layers,
order and pitch of ``bru``. The clock is at the middle of the left edge, and
the outputs are spread between the two bottom RAMs, so their positions move
with the outline as listed below.

.. include:: pin_table_bru_l3.rst

11.3 Supply straps
------------------

The TopMetal1 straps keep the width, pitch and offset of ``bru``, as listed
below, with x the center line of a strap in um from the left edge.

=================  ====================================  ====================================
Figure             VDD                                   VSS
=================  ====================================  ====================================
Width              2.20 um                               2.20 um
Pitch              75.60 um                              75.60 um
Center lines       x = 66.76 + 75.60·k                   x = 28.96 + 75.60·k
Left arm           k = 0 to 14, y = 14.90 to 1,240.06    k = 0 to 14, y = 14.90 to 1,240.06
Right arm          k = 15 to 23, y = 14.90 to 688.61     k = 15 to 24, y = 14.90 to 688.61
=================  ====================================  ====================================

Some VSS straps reach 0.41 um further at one or both ends, and the abstract
gives every strap exactly. The straps of the right arm end at y = 688.61 um,
under the notch, so each net needs at least one TopMetal2 strap of the chip
between y = 14.9 and 688.61 um to reach them.

11.4 Clock insertion and skew
-----------------------------

The clock insertion delay from ``clk_i`` and the skew are listed below for
each corner, in ``func`` mode with propagated clocks, the OCV derates of the
constraints and extracted parasitics at nominal RC, as read by ``make
check-clock LEVEL=bru_l3``. The 31 spare flip-flops have their clock pins
held at tie cells and are not counted.

=============================================  ===============  ===============  ===============
Figure                                         Slow             Typical          Fast
                                               1.08 V, 125 C    1.20 V, 25 C     1.32 V, -40 C
=============================================  ===============  ===============  ===============
Mean insertion delay to the flip-flops         2.155 ns         1.380 ns         0.938 ns
Earliest and latest flip-flop                  2.034, 2.361 ns  1.304, 1.508 ns  0.882, 1.025 ns
Skew over all flip-flops                       0.327 ns         0.204 ns         0.143 ns
Skew budget (block specification, section 10)  0.37 ns          0.23 ns          0.16 ns
Port registers, offset from the mean           -0.086, +0.077   -0.059, +0.048   -0.045, +0.028
Advance of the SRAM clock pins on the mean     0.446 to 0.562   0.266 to 0.346   0.166 to 0.237
=============================================  ===============  ===============  ===============

The insertion delay at the typical and fast corners is 0.64 and 0.44 of the
slow figure, as for ``bru``, so the skew budgets of the block specification
apply unchanged.

11.5 Scan chains
----------------

The eight chains hold 6,077 flip-flops, 759 each on chains 0, 2 and 5 and
760 on chains 1, 3, 4, 6 and 7, so a load takes 760 shift cycles. The order
of each chain is listed in ``build/bru_l3/spares/scan_chains.txt``.

11.6 Static IR drop and supply current
--------------------------------------

The static IR drop of each rail from the sign-off run, with the same
conditions as section 10.9, is listed below.

======  ================  =================  ========
Rail    Worst drop        Worst point (um)   Current
======  ================  =================  ========
VDD     0.79 mV (0.066%)  403.66, 1,144.85   19.3 mA
VSS     0.71 mV (0.059%)  666.68, 1,058.10   19.3 mA
======  ================  =================  ========

The current is the block's total power of 23.12 mW at 1.20 V. With the
block at 0.07%, the chip's grid may take up to 2.93% at the straps if the sum
is held to 3%.

12. Integration of ``bru_l4``
=============================

12.1 Differences from ``bru``
-----------------------------

The derivative ``bru_l4`` has the ports, modes, port budgets, reset and test
procedure, abstract rules and hand-off views of ``bru``, so section 10 holds
for it except for the figures of this section. Its long sweep is
``n_bins`` + 111 samples (section 3.2), its identification register reads 4
in the lane field, and every lane field of a coefficient address names a
lane (section 5.1). Its views are built under ``build/bru_l4/`` with the name
``bru_l4`` in place of ``bru`` (``bru_l4.lef``, ``bru_l4_slow.lib`` and so
on), and the GDS is ``build/bru_l4/spares/bru_l4.gds``. The figures below
were read on the final database of run 27, routed and repaired and with its
spare cells.

12.2 Outline and pins
---------------------

The bounding box is 2,034 by 1,356 um, and the notch, 813.6 by 610.2 um,
starts at x = 1,220.4 um and y = 745.8 um. The pins keep the edges, layers,
order and pitch of ``bru``. The clock is at the middle of the left edge, and
the outputs are spread between the two bottom RAMs, so their positions move
with the outline as listed below.

.. include:: pin_table_bru_l4.rst

12.3 Supply straps
------------------

The TopMetal1 straps keep the width, pitch and offset of ``bru``, as listed
below, with x the center line of a strap in um from the left edge.

=================  ====================================  ====================================
Figure             VDD                                   VSS
=================  ====================================  ====================================
Width              2.20 um                               2.20 um
Pitch              75.60 um                              75.60 um
Center lines       x = 66.76 + 75.60·k                   x = 28.96 + 75.60·k
Left arm           k = 0 to 15, y = 14.90 to 1,338.34    k = 0 to 15, y = 14.90 to 1,338.34
Right arm          k = 16 to 25, y = 14.90 to 744.16     k = 16 to 26, y = 14.90 to 744.16
=================  ====================================  ====================================

Some VSS straps reach 0.41 um further at one or both ends, and the abstract
gives every strap exactly. The straps of the right arm end at y = 744.16 um,
under the notch, so each net needs at least one TopMetal2 strap of the chip
between y = 14.9 and 744.16 um to reach them.

12.4 Clock insertion and skew
-----------------------------

The clock insertion delay from ``clk_i`` and the skew are listed below for
each corner, in ``func`` mode with propagated clocks, the OCV derates of the
constraints and extracted parasitics at nominal RC, as read by ``make
check-clock LEVEL=bru_l4``. The 31 spare flip-flops have their clock pins
held at tie cells and are not counted.

=============================================  ===============  ===============  ===============
Figure                                         Slow             Typical          Fast
                                               1.08 V, 125 C    1.20 V, 25 C     1.32 V, -40 C
=============================================  ===============  ===============  ===============
Mean insertion delay to the flip-flops         2.508 ns         1.603 ns         1.089 ns
Earliest and latest flip-flop                  2.332, 2.662 ns  1.486, 1.699 ns  1.015, 1.151 ns
Skew over all flip-flops                       0.330 ns         0.212 ns         0.136 ns
Skew budget (block specification, section 10)  0.37 ns          0.23 ns          0.16 ns
Port registers, offset from the mean           -0.082, +0.095   -0.047, +0.059   -0.034, +0.039
Advance of the SRAM clock pins on the mean     0.562 to 0.803   0.348 to 0.504   0.232 to 0.339
=============================================  ===============  ===============  ===============

The insertion delay at the typical and fast corners is 0.64 and 0.43 of the
slow figure, so the skew budgets of the block specification apply, and the
skews above are within them at every corner. The SRAM clock pins include
both coefficient RAMs, five in all.

12.5 Scan chains
----------------

The eight chains hold 7,146 flip-flops, 894 each on chains 3 and 7 and 893
on the others, so a load takes 894 shift cycles. The order of each chain is listed
in ``build/bru_l4/spares/scan_chains.txt``.

12.6 Static IR drop and supply current
--------------------------------------

The static IR drop of each rail from the sign-off run, with the same
conditions as section 10.9, is listed below.

======  ================  =================  ========
Rail    Worst drop        Worst point (um)   Current
======  ================  =================  ========
VDD     0.92 mV (0.077%)  811.16, 699.75     28.7 mA
VSS     0.77 mV (0.065%)  157.20, 1,118.88   28.7 mA
======  ================  =================  ========

The current is the block's total power of 34.49 mW at 1.20 V. With the block
at 0.08%, the chip's grid may take up to 2.92% at the straps if the sum is
held to 3%.
