======================
Orlop-IECC Interface
======================

.. sectnum::
   :suffix: .

Block
=====

``orlop_iecc`` is an AXI4 slave that stores 64-byte lines through the command
scheduler of an LPDDR5X controller and protects each of them with a 32-bit check
field kept in a DRAM carve-out. This document defines everything that is seen at
its ports. It is complete enough to verify the block from, and the reference
model ``model/orlop_ref.py`` follows it. Sections 1 to 10 define the base
revision, and sections 11 and 12 the changes of revisions ECO 1 and ECO 2.

The block has one clock, ``clk``, and one clock domain. A transfer happens at the
rising edge of ``clk`` at which its valid and ready are both high. Cycle counts
below are counts of rising edges. The parameters are given below. A testbench
uses the defaults.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Parameter
     - Default
     - Meaning
   * - ``CONFIG_BASE``
     - 40'hFF_FFFF_F000
     - byte address of the 4 KiB configuration window
   * - ``TRACKER_ENTRIES``
     - 32
     - line tracker size, 24 to 48; changes only throughput

Ports
=====

Every output is driven from a flop. The module header lists the ports in the
order clock and reset, AXI (AW, W, B, AR, R), scheduler (command, read data),
error outputs, test.

Clock, reset and test
---------------------

The clock, reset and test ports are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the only clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, synchronized inside
       (section 10)
   * - ``test_se``
     - in
     - 1
     - scan enable and test enable of every clock gate; 0 in functional use
   * - ``test_si``
     - in
     - 16
     - scan inputs, not used in functional mode
   * - ``test_so``
     - out
     - 16
     - scan outputs, 0 in RTL simulation

AXI write channels
------------------

The write channels carry AXI4 single-beat writes. Other AXI4 signals (lock,
cache, prot, qos, region, user) are not present.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - AW handshake
   * - ``axi_awid``
     - in
     - 8
     - write ID, returned on ``axi_bid``
   * - ``axi_awaddr``
     - in
     - 40
     - byte address
   * - ``axi_awlen``
     - in
     - 8
     - must be 0 for a good transfer
   * - ``axi_awsize``
     - in
     - 3
     - must be 6 (64 bytes) for a good transfer
   * - ``axi_awburst``
     - in
     - 2
     - ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - W handshake
   * - ``axi_wdata``
     - in
     - 512
     - byte k of the line at bits 8k+7:8k
   * - ``axi_wstrb``
     - in
     - 64
     - bit k enables byte k
   * - ``axi_wlast``
     - in
     - 1
     - not checked; W beats are counted from ``axi_awlen``
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - B handshake
   * - ``axi_bid``
     - out
     - 8
     - ID of the write
   * - ``axi_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR

AXI read channels
-----------------

The read channels carry AXI4 single-beat reads and the error beats of bad bursts.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - AR handshake
   * - ``axi_arid``
     - in
     - 8
     - read ID, returned on ``axi_rid``
   * - ``axi_araddr``
     - in
     - 40
     - byte address
   * - ``axi_arlen``
     - in
     - 8
     - must be 0 for a good transfer
   * - ``axi_arsize``
     - in
     - 3
     - must be 6 for a good transfer
   * - ``axi_arburst``
     - in
     - 2
     - ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - R handshake
   * - ``axi_rid``
     - out
     - 8
     - ID of the read
   * - ``axi_rdata``
     - out
     - 512
     - line data, zero in error beats
   * - ``axi_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR, 3 DECERR
   * - ``axi_rlast``
     - out
     - 1
     - high on the last beat of each read

Scheduler
---------

The scheduler executes the commands to one address in the order given and
returns read data in the order of its READ commands. It may hold
``sch_cmd_ready`` low at any time. The scheduler ports are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``sch_cmd_valid``, ``sch_cmd_ready``
     - out, in
     - 1
     - command handshake, at most one command per cycle
   * - ``sch_cmd_op``
     - out
     - 2
     - 0 READ, 1 WRITE (full line with data), 2 WRITEX (full line, no data,
       the device writes zeros)
   * - ``sch_cmd_addr``
     - out
     - 34
     - line address (byte address bits 39:6)
   * - ``sch_cmd_data``
     - out
     - 512
     - WRITE data, not defined for READ and WRITEX
   * - ``sch_rd_valid``, ``sch_rd_ready``
     - in, out
     - 1
     - read data handshake
   * - ``sch_rd_data``
     - in
     - 512
     - the line read
   * - ``sch_rd_addr``
     - in
     - 34
     - line address of the READ that returns; used only for the error log

Error outputs
-------------

The error outputs report ECC events (section 9).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``err_ce``
     - out
     - 1
     - high for one cycle for each corrected error
   * - ``err_ue``
     - out
     - 1
     - high for one cycle for each uncorrectable error

Transfers and Address Map
=========================

A good transfer is a single beat with AxLEN = 0, AxSIZE = 6 and AxADDR[5:0] = 0.
Its line address L is AxADDR[39:6]. Each request is classified by the first rule
below that matches it.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Order
     - Condition
     - Result
   * - 1
     - AxADDR[39:12] = CONFIG_BASE[39:12], good transfer
     - configuration: a write is a packet, a read returns the register line
       (section 6)
   * - 2
     - not a good transfer (in the window or not)
     - SLVERR, no DRAM access
   * - 3
     - CARVE_BASE <= L < CARVE_LIMIT, or L >= PROTECTED_TOP
     - DECERR, no DRAM access
   * - 4
     - otherwise
     - data access to line L

PROTECTED_TOP is 16 x (CARVE_LIMIT - CARVE_BASE), saturated at 2^34. CARVE_BASE
and CARVE_LIMIT are line addresses (registers of section 6). All 64 lines of
the window alias to one packet port and one register line. With the reset
values the map is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Region
     - Line addresses
     - Byte addresses
   * - protected data
     - 0 to 34'h1_FFFF_FFFF
     - 0 to 512 GiB
   * - carve-out (DECERR)
     - 34'h2_0000_0000 to 34'h2_1FFF_FFFF
     - 512 GiB to 544 GiB
   * - other lines (DECERR)
     - 34'h2_2000_0000 to 34'h3_FFFF_FFBF
     - 544 GiB to the window
   * - configuration window
     - 34'h3_FFFF_FFC0 to 34'h3_FFFF_FFFF
     - 40'hFF_FFFF_F000 to the top

A bad read (rule 2) returns AxLEN + 1 beats with SLVERR, zero data and RLAST on
the last, sent back to back. A DECERR read returns one beat with DECERR and zero
data. A bad or DECERR write has all its AxLEN + 1 W beats taken before its one
B. A data write with all 64 strobes clear is answered OKAY with no DRAM command.
A full write has all 64 strobes set, and a partial write has some.

Check Field and Hsiao Code
==========================

Field layout
------------

Each data line L has a 32-bit field, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 9:0
     - Hsiao check bits of data bits 255:0
   * - 19:10
     - Hsiao check bits of data bits 511:256
   * - 22:20
     - zero flag, three copies; the flag is 1 when two or more copies are 1
   * - 25:23
     - poison flag, three copies, read by the same majority
   * - 31:26
     - written 0, ignored when read

A zero line has the field 32'h0070_0000. A line written with poison has its
zero flag clear and the check bits of the data written. Every other line has
both flags clear.

Hsiao (266,256) code
--------------------

The code is the same for both halves. Column j of the parity-check matrix H
(j = 0 to 255) is a 10-bit value. The first 120 columns are the 120 values of
weight 3 in increasing order, and the last 136 are the first 136 values of
weight 5 in increasing order. For example, column 0 is 10'h007, column 1 is
10'h00B, column 119 is 10'h380, column 120 is 10'h01F and column 255 is
10'h233. Check bit i is the XOR of the data bits j whose column has bit i set.

A half is decoded from its syndrome s, the stored check bits XOR the check bits
recomputed from the stored data. The outcomes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Syndrome
     - Half outcome
   * - s = 0
     - clean
   * - s equals column j
     - corrected, data bit j inverted
   * - s has one bit set
     - corrected, a check bit was wrong and the data is used as read
   * - any other value
     - uncorrectable

Every single-bit error in the 266 bits of a half is corrected, and every
double-bit error is uncorrectable. The vectors in ``tests/cases`` list lines,
fields, injected errors and the outcomes below.

Read outcome
------------

A data read and the old-data read of an RMW take the field of their line and
the line returned by the scheduler. The first row that matches gives the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 12 20

   * - Field and data
     - Outcome
     - R data
     - R resp
     - Event
   * - poison flag 1
     - poisoned
     - as read, uncorrected
     - SLVERR
     - none
   * - zero flag 1
     - zero line
     - zero (DRAM data ignored)
     - OKAY
     - none
   * - a half uncorrectable
     - uncorrectable
     - as read, uncorrected
     - SLVERR
     - ``err_ue``
   * - a half corrected
     - corrected
     - corrected
     - OKAY
     - ``err_ce``
   * - both halves clean
     - clean
     - as read
     - OKAY
     - none

A line has at most one event, so a line with a corrected half and an
uncorrectable half counts once, as uncorrectable.

Check lines
-----------

The fields of lines L with equal L[33:4] form one 512-bit check line, which is
stored at line address CARVE_BASE + L[33:4] with field L[3:0] at bits
32k+31:32k. Check lines are written only with WRITE and carry no code of their
own. An error in a check bit therefore shows as a corrected or uncorrectable
error of the data line, and an error in one copy of a flag is outvoted. A
write-back may rewrite the flag copies of each field by majority and bits 31:26
as 0, and it keeps the check bits. The check line that INIT writes holds 16
copies of 32'h0070_0000, so every data line it covers reads as a zero line.

DRAM Commands
=============

The block caches check lines in a 2-way check cache of 256 sets (set L[11:4])
with LRU replacement. Every lookup that hits makes its way the most recently
used, zero reads, retired writes and writes without strobes included. A write
without strobes that misses allocates nothing. A WRITE or WRITEX of one of its
lines makes a check line dirty, also when the field is unchanged, and a retired
write leaves it as it was. On a miss, a fill READ of the needed check line is
sent, and the way that the fill will replace is chosen at once. That is a way
not taken by another pending fill of the set, an invalid way first, and
otherwise the least recently used way. A dirty victim is written back with a
WRITE of its check line without waiting for the fill, usually before the fill
data returns. The check line counts as cached from the lookup that missed, while
its fill is pending too, and the fill is installed when its data has returned
and the victim has gone. While the fill of its check line is pending, whether a
read sends READ L is free, and its data and response follow the filled field. A
check line whose 16 fields have all been written while its fill is pending, with
no read that missed on it still outstanding, is installed as soon as the victim
has gone, and its fill data is not used when it returns. Its write-back WRITE
can then be shown before that data returns, always after the fill READ.

The commands that each data request causes are listed below. The first row that
matches gives them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Request
     - Field of the line
     - Commands and result
   * - read, cached
     - zero flag 1, poison 0
     - none; zero data returned
   * - read, cached
     - other
     - READ L
   * - read, not cached
     - any
     - fill READ, READ L; the field from the fill decides the outcome, and the
       data of READ L is ignored if it says zero
   * - write, no strobes
     - any
     - none
   * - full write
     - any
     - (fill READ if not cached) then WRITEX L if the data is zero, else WRITE L
   * - partial write, cached
     - zero flag 1, poison 0
     - WRITE L of the strobed bytes merged with zeros, a masked full-line
       write, also when the merged line is zero (retired with no command in
       revision ECO 1, section 11)
   * - partial write, cached
     - other
     - READ L, then WRITE L of the merge (WRITEX L if the merge is zero and
       not poisoned)
   * - partial write, not cached
     - any
     - fill READ, READ L, then as the row above; old data is taken as zero if
       the filled field says zero

A full write that misses sends its WRITE or WRITEX right after its fill READ.
It waits for the fill only when no line buffer is free, no way of the set can
be reserved, or a read of the line is counted on that fill.

The old data of an RMW is decoded as in section 4.3. The merge writes the
strobed bytes over the corrected old data, or over the data as read when it is
poisoned or uncorrectable. The RMW result is as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - Old line
     - Line written
     - B resp
     - Event
   * - zero, clean or corrected
     - merge with both flags clear; WRITEX if it is zero
     - OKAY
     - ``err_ce`` if corrected
   * - uncorrectable
     - merge with poison set (WRITE)
     - SLVERR
     - ``err_ue``
   * - poisoned
     - merge with poison set (WRITE)
     - SLVERR
     - none

Poison is dropped when the strobes of the writes merged into one RMW cover all
64 bytes. The line is then written clean and every merged write gets OKAY. An
uncorrectable old line still gives ``err_ue`` and its count. A full write to a
poisoned line writes it clean.

Packets and the maintenance operations of section 6 cause further commands
(write-backs and INIT writes). ``sch_cmd_data`` of a check-line WRITE is the
whole check line. Commands to one line address leave in the order of the
requests that caused them. The READ commands of data reads (READ L of the rows
above) leave in AR acceptance order. Commands to different addresses are
otherwise in free order.

A testbench that models the cache one request at a time predicts every command
exactly when requests to one set are more than a round trip apart. Below about
ten cycles of round trip a fill may be read again. Below about 60 cycles of
round trip, misses whose victims are dirty at one a cycle can return a fill
before its victim has gone, and such a fill serves only the reads counted on
it. Closer requests to one set
may change the number and place of fill READs and write-backs, while the data,
responses and order rules stay exact. For example, a fill can serve only the
reads counted on it when both ways of its set are taken by other pending fills,
and a second miss on a check line can send a second fill READ when other fills
were sent in between.

Configuration Packets and Registers
===================================

Packets
-------

A packet is a good write to the window. Word k is ``axi_wdata[32k+31:32k]``, the
strobes are not checked, and word 0 bits 7:0 hold the opcode. Unused bits of a
word are ignored. The opcodes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 16 38 36

   * - Opcode
     - Name
     - Arguments
     - Response
   * - 8'h00
     - NOP
     -
     - OKAY
   * - 8'h01
     - SET_CARVE
     - word 1 base[31:0], word 2 base[33:32], word 3 limit[31:0], word 4
       limit[33:32]
     - OKAY and applied if the cache holds no valid or pending check line,
       no flush or init runs and base < limit; else SLVERR and no change
   * - 8'h02
     - FLUSH
     -
     - OKAY and flush starts; SLVERR if a flush or init runs
   * - 8'h03
     - INIT
     - word 1 first[31:0], word 2 first[33:32], word 3 count of check lines
     - OKAY and init starts; SLVERR if a flush or init runs, count = 0, first <
       CARVE_BASE or first + count > CARVE_LIMIT
   * - 8'h04
     - CLEAR_LOG
     -
     - OKAY; counts and last-error lines set to 0
   * - 8'h05
     - SET_CONTROL
     - word 1 control
     - OKAY; no bit changes in this revision (revision ECO 2, section 12)
   * - other
     -
     -
     - SLVERR

A packet takes effect when it reaches the decision stage, and its B is sent
after that. A changed register acts on every request looked up after the
packet, which includes every request whose AW or AR is accepted after the
packet's B.

Registers
---------

A good read of the window returns one beat with OKAY and the register line,
word k at ``axi_rdata[32k+31:32k]``. The values are sampled when the beat is
formed. The words are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 18 50 22

   * - Word
     - Name
     - Content
     - Reset value
   * - 0
     - ID
     - 32'h4F52_4C50
     - 32'h4F52_4C50
   * - 1
     - STATUS
     - bit 0 flush busy, bit 1 init busy, bit 2 cache empty (no valid check
       line); bit 1 is set for the whole init, its flush included, and bit 0
       stays clear
     - 32'h0000_0004
   * - 2
     - CONTROL
     - bit 0 Write-X disable, reserved, reads 0 (written in revision ECO 2,
       section 12)
     - 0
   * - 3, 4
     - CARVE_BASE
     - [31:0], [33:32]
     - 34'h2_0000_0000
   * - 5, 6
     - CARVE_LIMIT
     - [31:0], [33:32] (exclusive)
     - 34'h2_2000_0000
   * - 7
     - CE_COUNT
     - corrected errors, saturating at 32'hFFFF_FFFF
     - 0
   * - 8
     - UE_COUNT
     - uncorrectable errors, saturating
     - 0
   * - 9, 10
     - CE_LINE
     - ``sch_rd_addr`` of the last corrected error, [31:0], [33:32]
     - 0
   * - 11, 12
     - UE_LINE
     - ``sch_rd_addr`` of the last uncorrectable error, [31:0], [33:32]
     - 0
   * - 13 to 15
     - reserved
     - 0
     - 0

Flush and init
--------------

A flush lets the requests looked up before it finish, then writes back every
dirty check line with a WRITE and invalidates the cache. It is done, and STATUS
bit 0 clears, after the last of these WRITEs has been accepted. An init first
flushes the whole cache, then writes the INIT check line (section 4.4) to
check-line addresses first to first + count - 1 in increasing order, and is
done after the last WRITE has been accepted.

Every request looked up after a FLUSH or INIT packet is held until the operation
is done. A register read whose AR is accepted after the packet's B is held in
the same way, so it returns the busy bit clear. The busy bits can be seen set
only by a register read that was looked up before the packet and whose beat is
formed while the operation runs.

Ordering
========

Write responses
---------------

B responses leave in AW acceptance order, whatever their IDs, packets and error
writes included. The B of a write that causes a command is sent only after that
command has been accepted at ``sch_cmd``. For a write merged into an RMW, this
is the WRITE of the merge. Writes that retire without a command (no strobes,
errors and packets) still wait for every older B.

Read responses
--------------

A read is outstanding from its AR handshake until its last beat has been
accepted. A zero, error or register read is a read that needs no data from
DRAM. The R beats obey the following rules.

* Reads with the same ID return in AR acceptance order.
* Data reads return in AR acceptance order, whatever their IDs.
* A zero, error or register read with no older outstanding read of its own ID
  may return ahead of older reads of other IDs. One with an older read of its ID
  outstanding returns after that read, and its order against older reads of
  other IDs is free.
* A bad burst of more than one beat returns in order with the data reads.
* The beats of one read are sent back to back, with ``axi_rvalid`` high from
  the first beat to the last.

Reads and writes of one line
----------------------------

Writes to one line take effect in AW acceptance order. A read returns the line
as left by a prefix of those writes, which contains at least every write whose
B was accepted before the read's AR handshake. When the AR and the AW were both
accepted before the write's B, either value is correct (the order is free). The
block returns the value of the order in which the two were looked up.

Requests that meet
------------------

The outcome of every case in which requests meet on one line, check line or
resource is given below. Where the outcome lists no order, only latency changes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - partial writes to one line in quick succession
     - merged into one RMW while its WRITE is not issued: one READ and one WRITE
       with every strobed byte in AW order; every B after that WRITE
   * - a write to a line whose RMW has received its old data
     - merged into that RMW, or applied after it with a second WRITE; the line
       is left as by the writes in AW order either way
   * - a full write after a partial write to one line
     - the full write's data is written; poison and old data are discarded
   * - writes to different lines of one check line, back to back
     - every field update is kept (the check lines written back hold all
       sixteen fields)
   * - a request to a line of a set whose victim is being evicted, or to a
       check line that is being written back
     - held until the victim is dropped (clean), or until its rows are read
       and every older write-back WRITE is shown (dirty), and for the
       written-back check line until its WRITE is shown on
       ``sch_cmd``; a line of the check line whose fill the victim makes room
       for is not held; at ``sch_cmd`` the write-back of a check line precedes
       any later fill READ of it
   * - two misses on one check line while its fill is pending
     - one fill READ, or a second one when other fills were sent in between
       (section 5); after the fill has been installed and evicted, a further
       miss sends a new fill READ
   * - a write to a line whose speculative read (read miss) is outstanding
     - the read returns the old data; the command of the write can wait until
       the fill of its check line has been installed
   * - a write to a line whose check line is pending a fill
     - the field is kept and lands in the installed check line
   * - more partial writes than tracker entries
     - AW and W back-pressure; every write completes, no deadlock
   * - more misses than fill slots
     - AW and AR back-pressure; order unchanged
   * - poison flag and zero flag both set
     - poisoned (section 4.3)
   * - a partial write to a poisoned line
     - poison kept, B SLVERR (section 5)
   * - any request after a FLUSH or INIT packet
     - held until done (section 6.3)
   * - SET_CARVE while a check line is valid or pending, or a flush or init
       runs
     - SLVERR, no change
   * - FLUSH or INIT while a flush or init runs
     - SLVERR
   * - a register read and a packet
     - the read sees the packet if its AR is accepted after the packet's B;
       otherwise the order is free
   * - a register read and an ECC event
     - the count includes every event whose R beat or B was sent before the
       read's AR handshake
   * - ``axi_rready`` low
     - staging fills (64 lines), then ``sch_rd_ready`` drops; no data is lost
   * - ``axi_bready`` low
     - AW stops after 130 writes without B, or 131 once the oldest B is shown
   * - ``sch_cmd_ready`` low
     - requests continue while the block's command queue (twelve commands and
       five WRITE data lines behind the one shown) has room for two commands
       for each request in its pipeline and fewer than eight fills wait for
       their victims; then requests stop, and then AXI stops; no command is
       lost
   * - a reset while requests are outstanding
     - all of them are discarded (section 10)

Bounds and Throughput
=====================

The block meets the bounds below. Edge 0 is the handshake edge named.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bound
     - Measured
     - Conditions
   * - read hit, 6 cycles
     - AR handshake to the edge after which ``sch_cmd_valid`` shows its READ
     - the check line is cached, no other read waits at L1, no write,
       install or write-back row read has waited there for 15 cycles, no
       hold of section 7.4; the line is not zero, ``sch_cmd_ready`` high
   * - zero return, 6 cycles
     - AR handshake to the edge after which ``axi_rvalid`` shows its beat
     - the check line is cached, no other read waits at L1, no write,
       install or write-back row read has waited there for 15 cycles, no
       hold of section 7.4; the line is zero,
       no older read of its ID outstanding, R output free and no beat of
       another read waiting for it (a line in staging counts),
       ``sch_cmd_ready`` high or low
   * - read return, 5 cycles
     - ``sch_rd`` handshake to the edge after which ``axi_rvalid`` shows its
       beat
     - ``axi_rready`` high, staging empty, no older beat waiting

A write in these conditions includes the merge of a partial write, which
passes L1 again when its old data has returned. A write that reaches L1 with
the read, or has waited there for fewer than 15 cycles, goes after the read.
An install of a returned fill and the row read of a dirty victim give L1 to
arriving requests in the same way. Each counts the cycles in which it could
have taken L1 and did not, and from the 15th on it goes ahead of a read, so
a stream of requests delays it by at most 15 cycles. An install of a fill
whose check line has a line buffer also counts the cycles in which requests
to that check line, still in the pipeline, keep it off. From the 15th on,
requests to that check line wait at L1 until it is done, which takes six
cycles unless another install, a row read or a full bank buffer comes first.

A returned line keeps its bound whatever younger reads do. It gives up at
most one cycle to a zero, error or register beat and is then sent from
staging, still at the fifth edge. A zero return sends no command, so it keeps
its bound while ``sch_cmd_ready`` is low and write-backs wait, until the held
commands stop requests (row ``sch_cmd_ready`` low of section 7.4). A read hit
needs ``sch_cmd_ready`` high, because its READ is shown only after the commands
ahead of it have left. The first command of a request can be shown from the
fifth edge after its handshake, when no command ahead of it is still to be
shown.

``sch_rd_ready`` is low only when the next line to return is a data read and
staging is full. It can also drop while ``axi_rready`` is high, when other
beats hold R and staging is full. Staging
counts as full from 58 held data lines on, because up to six more lines can
still be on their way from ``sch_rd`` to staging when the ready drops.
``axi_awready``, ``axi_wready`` and ``axi_arready`` may be low in any cycle.

The throughput goals are measured at a 100-cycle round trip with the scheduler
and R and B always ready. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Traffic
     - Rate
   * - reads, and full writes to random lines, check lines cached
     - one line per cycle (at least 1000 per 1000 cycles)
   * - full writes to lines of one bank (equal L[1:0]) alone, check lines cached
     - at least 500 per 1000 cycles
   * - partial writes to non-zero lines, cached or not
     - at least 200 per 1000 cycles
   * - sequential reads beyond the 512 KiB that the cache covers
     - about 16/17 of a line per cycle
   * - random reads that miss
     - about 0.2 lines per cycle

Errors
======

``err_ce`` is high for one cycle for each corrected event and ``err_ue`` for each
uncorrectable event, so back-to-back events give consecutive high cycles. The
pulse comes no later than the R beat of the read, or the B of the RMW, that
caused it. Each event also increments its count and records ``sch_rd_addr`` as
its last line. Poisoned and zero lines are not events. The events and responses
are those of the tables in sections 4.3 and 5.

Reset
=====

``rst_n`` passes two synchronizing flops. The block is in reset from the third
rising edge at which ``rst_n`` has been low to the second rising edge at which
it has been high again. After each of these edges every valid and ready output
is low, so no transfer completes while the block is in reset. A transfer that
completes at the first of these edges is discarded. ``rst_n`` must be held low
for at least four rising edges.

A reset discards every outstanding request without a response, clears the check
cache (dirty check lines are lost), stops a flush or init, returns the registers
to their reset values and clears the error log. DRAM keeps its contents. A
dirty check line lost in a reset leaves a stale field in DRAM, so software
flushes before a reset that DRAM contents must survive.

The first transfer can complete at the fourth rising edge after ``rst_n`` goes
high. ``axi_awready``, ``axi_wready``, ``axi_arready`` and ``sch_rd_ready`` are
high by the eighth, so that a transfer can complete at the eighth edge. The
scheduler must be reset with the block, so that no read data of a command issued
before the reset reaches ``sch_rd`` after it.

Revision ECO 1
==============

In revision ECO 1 a partial write that leaves a zero line zero retires without
a DRAM command. Everything else at the ports stays as in sections 1 to 10.

Retired writes
--------------

A data write is retired when all of the following hold at its lookup: it is a
partial write, every strobed byte is zero, the field of its line says zero
(poison flag 0, zero flag 1), the check line is held by the check cache with
its fill installed, and no older write to the line is outstanding. A retired
write gets OKAY in B order, like every other write (section 7.1), and causes
no command. Its line stays a zero line, and its check line is not changed, so
a flush or eviction writes that check line back only if another write changed
it. A later read of the line returns zeros with no DRAM read while the check
line stays cached.

The rows of the command table of section 5 that change are listed below. The
first row that matches gives the commands, as in section 5.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Request
     - Field of the line
     - Commands and result
   * - partial write, cached, strobed bytes all zero
     - zero flag 1, poison 0
     - none; OKAY in B order, field unchanged
   * - partial write, cached, a strobed byte not zero
     - zero flag 1, poison 0
     - WRITE L of the strobed bytes merged with zeros, as in section 5
   * - partial write, not cached, strobed bytes all zero
     - zero flag 1 (from the fill)
     - fill READ, READ L, WRITEX L (WRITE L with Write-X disabled, section 12),
       as in section 5

A testbench that models the cache one request at a time predicts every
retirement exactly when the requests to one line are more than a round trip
apart. A zero partial write that meets an outstanding older write to its line
gives one of the outcomes of section 11.2.

Requests that meet on one line
------------------------------

The outcomes where a zero partial write (a partial write whose strobed bytes
are all zero) meets another request to its line are listed below. The first
row that matches gives the outcome. Writes to one line take effect in AW
acceptance order in every case (section 7.3).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - an older partial write to the line whose RMW waits for its old data
     - merged into that RMW; one WRITE or WRITEX for both, every B after it
   * - an older write to the line that has not taken its command otherwise (an
       RMW whose merge has started, or a write that waits for a fill or for
       another write)
     - sent after the older write's command as section 5 gives for the line
       that this command leaves, except that it is never retired: a WRITE of
       zeros if the line is zero, else an RMW
   * - an older write of data (full or partial) to the line
     - the line is not zero at the lookup of the zero partial write, which is
       an RMW: READ L and WRITE L of the merge, after the older write's WRITE
   * - an older full zero write to the line, or an older retired write
     - retired; the older full write sends its WRITEX, and the B of the
       retired write follows the older B. When the older full write missed
       and its fill is still pending at this lookup, the write is not retired
       (section 11.1) and sends READ L and WRITEX L (WRITE L with Write-X
       disabled) after the older WRITEX.
   * - a younger read of the line
     - zeros with OKAY; no READ while the check line stays cached; when both
       are accepted before the write's B the order is free, and the data is
       zeros either way
   * - a younger write to the line
     - as in sections 5 and 7; no outstanding state of the retired write
       remains
   * - a FLUSH accepted after the write
     - the flush waits for the write's B; the check line is written back only
       if another write changed it
   * - a SET_CARVE accepted after the write
     - SLVERR while the check line is cached (section 6.1), as for any cached
       line
   * - an INIT over the line's check line, accepted before the write
     - the INIT flushes the cache first, so the write misses: fill READ,
       READ L, WRITEX L
   * - a reset before the write's B
     - the write is discarded without a response (section 10)

Revision ECO 2
==============

Revision ECO 2 contains revision ECO 1 and adds the Write-X disable, CONTROL
bit 0. With the bit clear, which is its reset value, the block behaves as
revision ECO 1. With the bit set, no WRITEX is sent, and every line that would
be sent as WRITEX is sent as WRITE with ``sch_cmd_data`` all zero.

Register and packet
-------------------

The rows of section 6 that change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - Item
     - Name
     - Content
     - Reset value
   * - opcode 8'h05
     - SET_CONTROL
     - word 1 bit 0 is written to CONTROL bit 0; the other bits of word 1 are
       ignored; always OKAY
     - (none)
   * - register word 2
     - CONTROL
     - bit 0 Write-X disable; bits 31:1 read 0
     - 0

A reset clears the bit (section 10). Like every register, the bit acts on each
request looked up after the packet (section 6.1).

Commands and check field
------------------------

The rows of the command table of section 5 that change with the bit set are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Request
     - Field of the line
     - Commands and result
   * - full write of zeros
     - any
     - (fill READ if not cached) then WRITE L with zero data
   * - partial write, cached
     - other than zero flag 1, poison 0
     - READ L, then WRITE L of the merge, with zero data if the merge is zero
       and not poisoned
   * - partial write, not cached
     - any
     - fill READ, READ L, then WRITE L of the merge, with zero data if the
       merge is zero and not poisoned
   * - partial write, cached, strobed bytes all zero
     - zero flag 1, poison 0
     - none (section 11.1)

A line written as WRITE of zeros gets the field 32'h0070_0000, the same as a
line written with WRITEX. Its check bits are those of a zero line, so the
DRAM copy is correctly encoded, and its zero flag is set, so reads of it
return zeros without a DRAM read while the check line is cached and ignore the
DRAM data otherwise (section 4.3). Check lines written back or written by INIT
are unchanged. B responses follow the rules of section 7.1, and the B of a
full zero write is sent after its WRITE has been accepted.

Order of the bit
----------------

The bit and the requests around its packet meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a write accepted after the SET_CONTROL packet (AW after the packet's
       AW)
     - follows the new value of the bit
   * - a write accepted before the packet
     - follows the old value, or the new one when its command is decided after
       the packet (an RMW completion, or a write that waited for a fill); the
       order is free
   * - commands shown after the B of a packet that sets the bit
     - no WRITEX until a SET_CONTROL packet that clears the bit is accepted
   * - a register read and the packet
     - as in section 7.4: the read sees the new value if its AR is accepted
       after the packet's B
   * - a reset after the packet
     - the bit is 0 again, and zero lines are sent as WRITEX
