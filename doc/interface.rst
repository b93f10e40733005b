.. ----------------------------------------------------------------------
.. interface.rst   Gunsan-FEC ports, beats, registers and resets
.. ----------------------------------------------------------------------

==================================
Gunsan-FEC Interface Specification
==================================

1 Ports
=======

Gunsan-FEC takes descrambled upstream bursts from the burst-mode PCS on the
notch edge, delivers corrected codewords to the XGEM deframer on the west
edge, and is reached by the chip's AHB-Lite fabric on the south edge. Every
port name starts with the prefix of its group (pcs\_, dfr\_, ahb\_, scan\_).
The following table lists every port. The reset value is the value an output
holds while its clock domain is in reset.

=================  ===  =====  ========  =====  ===============================================
Port               Dir  Width  Clock     Reset  Description
=================  ===  =====  ========  =====  ===============================================
core_clk           in   1                       Core clock, 900 MHz
fab_clk            in   1                       Fabric clock, 400 MHz, asynchronous to core_clk
core_rst_n         in   1      core_clk         Core reset, active low
fab_rst_n          in   1      fab_clk          Fabric reset, active low
pcs_valid          in   1      core_clk         Beat valid
pcs_data           in   16     core_clk         [7:0] first symbol, [15:8] second symbol
pcs_rel            in   8      core_clk         [3:0] reliability of the first symbol,
                                                [7:4] of the second
pcs_second_valid   in   1      core_clk         Second symbol present
pcs_cw_start       in   1      core_clk         Beat carries the first symbol of a codeword
                                                or of a burst
pcs_burst_end      in   1      core_clk         Last beat of the burst
pcs_onu            in   8      core_clk         ONU index of the burst
pcs_fec            in   1      core_clk         Burst carries FEC
dfr_valid          out  1      core_clk  0      Beat valid
dfr_data           out  16     core_clk  0      [7:0] first symbol, [15:8] second symbol
dfr_first          out  1      core_clk  0      First beat of a codeword or block
dfr_last           out  1      core_clk  0      Last beat of a codeword or block
dfr_single         out  1      core_clk  0      Beat carries one symbol, in [7:0]
dfr_tag            out  2      core_clk  0      Codeword tag (data slot index)
dfr_onu            out  8      core_clk  0      ONU index
dfr_fec            out  1      core_clk  0      1 for an FEC codeword, 0 for a block
                                                without FEC
dfr_uncorrectable  out  1      core_clk  0      No valid trial
dfr_not_decoded    out  1      core_clk  0      Decode not finished by the due time
dfr_corrected      out  5      core_clk  0      Symbols changed by the winning trial,
                                                parity included
dfr_trial          out  3      core_clk  0      Winning trial k (0 to 4)
ahb_hsel           in   1      fab_clk          Slave select
ahb_haddr          in   13     fab_clk          Byte address
ahb_htrans         in   2      fab_clk          Transfer type
ahb_hwrite         in   1      fab_clk          1 for a write
ahb_hsize          in   3      fab_clk          Transfer size
ahb_hwdata         in   32     fab_clk          Write data
ahb_hready         in   1      fab_clk          Bus ready
ahb_hreadyout      out  1      fab_clk   1      Transfer done
ahb_hresp          out  1      fab_clk   0      0 OKAY, 1 ERROR
ahb_hrdata         out  32     fab_clk   0      Read data
scan_en            in   1                       Scan shift enable, test enable of the
                                                clock gates
test_mode          in   1                       Bypasses the reset synchronizers
scan_in            in   12                      Scan chain inputs
scan_out           out  12                      Scan chain outputs
=================  ===  =====  ========  =====  ===============================================

Every pcs\_ input is registered once before any logic. Every dfr\_ and ahb\_
output comes straight from a flop. The scan ports are tied off in the RTL
(scan_out is 0) and connected to the 12 chains in layout.

2 Clocks and Modes
==================

core_clk runs at 900 MHz (1,111 ps) and clocks the pcs\_ and dfr\_ ports.
fab_clk runs at 400 MHz (2,500 ps), is asynchronous to core_clk and clocks
only the ahb\_ ports. In the functional mode scan_en and test_mode are 0. In
the scan shift mode the tester drives both clocks at 200 MHz in phase and
holds scan_en and test_mode at 1.

fab_clk may stop between transfers, or start after core_clk, while the core
decodes and counts.

3 PCS Input
===========

3.1 Beat Format
---------------

A beat is a cycle with pcs_valid = 1. It carries two symbols, the first in
pcs_data[7:0] with its reliability in pcs_rel[3:0] and the second in
pcs_data[15:8] with its reliability in pcs_rel[7:4]. Reliability 0 is the
least reliable and 15 the most reliable. A burst's last beat may carry one
symbol, in which case pcs_second_valid is 0 and the upper halves are ignored.
Cycles with pcs_valid = 0 carry nothing and can occur inside a burst.
pcs_onu and pcs_fec must be constant within a burst.

The timing rules of the input (rate, burst gap, decode spacing, shortening and
slots) form the PCS contract of the Gunsan-FEC Block Specification, section 5.
Input that breaks them is still framed as below and leaves at latency L, with
the exception given in section 4.3, but may leave not decoded (section 7).

3.2 Framing Rules
-----------------

The input stage frames the beats by these rules:

1. A burst starts with a beat that has pcs_cw_start = 1 and ends with the beat
   that has pcs_burst_end = 1. A beat outside a burst without pcs_cw_start is
   discarded and sets STATUS.framing_error.
2. pcs_onu and pcs_fec are sampled at each codeword start.
3. In an FEC burst a codeword starts at a beat with pcs_cw_start = 1. It ends
   at its 248th symbol, at the pcs_burst_end beat, or at the beat before the
   next pcs_cw_start, whichever comes first. A symbol that follows a 248th
   symbol starts the next codeword without pcs_cw_start. A codeword therefore
   always begins in the lower half of a beat.
4. An FEC codeword of fewer than 33 symbols is discarded without output and
   sets STATUS.framing_error.
5. A burst without FEC is cut into blocks of 248 symbols, the last block
   holding 1 to 248 symbols. pcs_cw_start after the burst's first beat is
   ignored.
6. pcs_second_valid = 0 is allowed only on a pcs_burst_end beat. Elsewhere it
   sets STATUS.framing_error and the second symbol is taken as present.

4 Output
========

4.1 Beat Format
---------------

An FEC codeword of n symbols leaves its n−32 data symbols, and a block without
FEC leaves all its symbols, in arrival order, two per beat. Beat b carries the
symbols of arrival index 2b in dfr_data[7:0] and 2b+1 in dfr_data[15:8]. When
the count is odd the last beat has dfr_single = 1 and dfr_data[15:8] = 0.
dfr_first marks beat 0 and dfr_last the last beat, and a one-beat codeword
has both. A full codeword leaves in 108 beats and a full block in 124.
Whenever dfr_valid is 0 every dfr\_ output is 0.

4.2 Status and Tags
-------------------

dfr_tag, dfr_onu, dfr_fec and the status fields hold the codeword's values on
every beat of the codeword, also when its beats are interrupted. The following
table gives the status for each outcome. Changed parity symbols count in
dfr_corrected although they are not output.

=====================  ===  =============  ===========  =========  =====  ===========
Outcome                fec  uncorrectable  not_decoded  corrected  trial  Data
=====================  ===  =============  ===========  =========  =====  ===========
Decoded, trial k wins  1    0              0            changes    k      corrected
No valid trial         1    1              0            0          0      as received
Not decoded            1    0              1            0          0      as received
Block without FEC      0    0              0            0          0      as received
=====================  ===  =============  ===========  =========  =====  ===========

dfr_tag is the index (0 to 3) of the codeword's data slot. It is assigned at
the codeword's first input beat and is unique among the codewords in flight,
and it is reused only after the codeword's last output beat. The deframer
uses it to tell apart the beats of interleaved codewords.

4.3 Latency
-----------

The input beat that carries a codeword's last symbol is sampled at rising
edge c of core_clk. The output beat that carries its first data symbol is
sampled by the deframer at edge c + L, with L = 256. The block drives that
beat from a register updated at edge c + L − 1. A testbench counts rising
edges and observes the input and output beats at the same edges, so the
latency is the edge of the dfr_first beat minus the edge of the last input
beat. The rule holds for every codeword and every block, whatever its length,
outcome or status, with one exception beyond the PCS contract. A codeword
ended by a later pcs_cw_start sampled at edge e leaves its first beat at edge
max(c + L, e + 7). When e + 7 is the later edge, its end was not known in
time, and it leaves not decoded.

4.4 Output Order
----------------

A codeword or block falls due at c + L. If another one is streaming at that
edge, the due one takes the output at once, and the interrupted one resumes
with its next beat after the inserted one's last beat. The rule works as a
stack, and the most recently due codeword streams. Because codewords end in
distinct cycles, at most one falls due per cycle. The following table shows a
full codeword A, due at edge x, and a 33-symbol codeword B that ended 24
cycles after A.

=============  ========  =========  =========  ========  ==========
Deframer edge  Codeword  Beat       dfr_first  dfr_last  dfr_single
=============  ========  =========  =========  ========  ==========
x              A         0          1          0         0
x+1 to x+23    A         1 to 23    0          0         0
x+24           B         0          1          1         1
x+25 to x+107  A         24 to 106  0          0         0
x+108          A         107        0          1         0
=============  ========  =========  =========  ========  ==========

5 Registers and Counters
========================

5.1 Register Map
----------------

The registers sit behind a 32-bit AHB-Lite slave with a 13-bit byte address.
Only word accesses (ahb_hsize = 2) at word-aligned addresses are served. The
following table gives the map. Addresses 0x010 to 0xFFC are unmapped.

=====================  ==========  ===============  ==========  =====================================
Offset                 Name        Access           Reset       Fields
=====================  ==========  ===============  ==========  =====================================
0x000                  CTRL        RW               0x00000001  [0] soft_enable
0x004                  STATUS      RW1C             0x00000000  [0] framing_error, [1] slot_overflow,
                                                                [2] queue_overflow, [3] uncorrectable
0x008                  LATENCY     RO               0x00000100  [8:0] L
0x00C                  UNCORR_ONU  RO, read clears  0x00000000  [7:0] onu, [8] more, [19:16] events,
                                                                [31] uncorrectable
0x1000 + 16·onu + 4·c  COUNT       RO, read clears  0x00000000  [31:0] count c of ONU onu
=====================  ==========  ===============  ==========  =====================================

The following table describes the fields. Reserved bits read as 0 and
ignore writes. STATUS bits are sticky. An event sets its bit, and writing 1
to the bit clears it.

==========  ==============  =================================================
Register    Field           Meaning
==========  ==============  =================================================
CTRL        soft_enable     1 runs the five trials, 0 runs trial 0 only (hard
                            decision). Sampled by each codeword at its start.
STATUS      framing_error   Set when beats are discarded by a framing rule
                            (section 3.2).
STATUS      slot_overflow   Set when a codeword or block found no free data
                            slot and was discarded.
STATUS      queue_overflow  Set when an FEC codeword found the decode queue
                            full and was output not decoded.
STATUS      uncorrectable   Set by the alarm event (section 5.4). Writing 1
                            clears the whole alarm state: this bit, more and
                            onu.
LATENCY     L               The latency L in core_clk cycles (256).
UNCORR_ONU  onu             ONU index of the first alarm event since the alarm
                            state was last cleared. 0 while no event is held.
UNCORR_ONU  more            Set by a later event of another ONU.
UNCORR_ONU  events          Number of alarm events since the alarm state was
                            last cleared, saturating at 15. 0 exactly when
                            STATUS[3] is 0. Release 1.5 on; releases 1.2 to
                            1.4 read 0 here.
UNCORR_ONU  uncorrectable   Reads STATUS[3]. Bits 30:20 and 15:9 read 0.
COUNT       count           c = 0 corrected symbols, 1 corrected codewords,
                            2 uncorrectable codewords, 3 total codewords.
==========  ==============  =================================================

5.2 Transfers and Responses
---------------------------

A transfer starts when ahb_hsel = 1, ahb_htrans is NONSEQ or SEQ and
ahb_hready = 1 at a rising edge of fab_clk. IDLE and BUSY transfers get an
OKAY response without wait states. Every transfer ends in one of two ways:

* OKAY after wait states. ahb_hreadyout stays low while the access crosses
  to the core and its answer crosses back. Read data is valid on ahb_hrdata
  in the cycle in which ahb_hreadyout is high. The number of wait states
  depends on the phase of the two clocks and is not fixed.
* A two-cycle ERROR. In the first cycle ahb_hreadyout is 0 and ahb_hresp
  is 1, in the second both are 1. The access has no effect.

The slave answers with ERROR for an unmapped address, a size other than 32
bits, an unaligned address, a write to LATENCY, UNCORR_ONU or COUNT, any
access while the core is not ready (in reset, or the counter sweep after a
core reset not finished), and an access pending at a core reset that the
core has not served.

5.3 Counting Rules
------------------

Each FEC codeword updates the counters of its ONU at its due time:

* total codewords is incremented by 1,
* if the codeword is uncorrectable or not decoded, uncorrectable codewords is
  incremented by 1,
* otherwise, if it changed symbols, corrected codewords is incremented by 1
  and corrected symbols by the count of changed symbols.

Every counter is 32 bits wide and saturates at 0xFFFFFFFF. Blocks without FEC
and discarded codewords count nothing. A read of a COUNT word returns it and
clears that word only. After a core reset all counters read as 0.

5.4 Uncorrectable-Codeword Alarm
--------------------------------

The alarm lets line-card software find the ONUs with uncorrectable codewords
without reading the 1,024 COUNT words of the port. The alarm event is the
increment of count 2 (uncorrectable codewords) of an ONU by the counting
rules of section 5.3, one event per uncorrectable or not decoded FEC
codeword. A count that is already saturated still gives the event. The
event takes place in the write cycle of the codeword's counter update. This
is at most 8 core_clk edges after the edge at which the deframer samples the
codeword's first beat.

The alarm state is STATUS[3] and the three fields of UNCORR_ONU. The following
table gives its next value in each core_clk cycle. A clear is a read of
UNCORR_ONU, or a write to STATUS with bit 3 set, that the core serves. Such
an access ends with OKAY unless a reset ends it first (section 7).

=====================  =============  ===============  ===============  ==============
Condition              STATUS[3]      onu              more             events
=====================  =============  ===============  ===============  ==============
Core reset             0              0                0                0
Event and clear        1              event's ONU      0                1
Event, STATUS[3] = 0,  1              event's ONU      0                1
no clear
Event, STATUS[3] = 1,  1              kept             1 if the         events + 1,
no clear                                               event's ONU      kept at 15
                                                       differs from
                                                       onu, else kept
Clear, no event        0              0                0                0
Neither                kept           kept             kept             kept
=====================  =============  ===============  ===============  ==============

A read of UNCORR_ONU returns the state before its cycle and clears it in the
same cycle, so an event in that cycle is held for the next read and no event
is lost between a read and its clear. An access that the slave refuses with
ERROR before it crosses to the core (an unmapped, sub-word or unaligned
access, a write to UNCORR_ONU, or any access while the core is not ready)
clears nothing.

Software handles the alarm in three steps:

1. Read UNCORR_ONU. If bit 31 is 0 there is nothing to do. Otherwise
   events gives the number of uncorrectable codewords since the last
   clear, and 15 stands for 15 or more.
2. Read the four COUNT words of ONU onu.
3. If more is set, other ONUs had uncorrectable codewords as well. Scan the
   COUNT words of every ONU.

Because events counts from 1 at the first event after a clear, it is 0
exactly when STATUS[3] is 0, and a read returns the count before its cycle.
An event in the read's own cycle starts the next count at 1. Software that
only needs the number of lost codewords can therefore read UNCORR_ONU at its
own rate and add the events field, as long as fewer than 15 events fall
between two reads. Release 1.5 and later hold the field. Earlier releases
read 0 in bits 19:16.

A handler of STATUS[2:0] clears those bits with writes that hold bit 3 at
0. Writing back the value read from STATUS would clear the alarm unread.

The alarm is part of release 1.2. Release 1.1 answers 0x00C with ERROR.

6 Resets
========

6.1 Length
----------

core_rst_n and fab_rst_n are asserted asynchronously and released
synchronously to their own clock. Each must be held low for at least 40 ns
(36 core_clk or 16 fab_clk cycles). They can be asserted alone or together,
in any order.

6.2 Effect at the Ports
-----------------------

A core reset stops the output. All dfr\_ outputs hold 0 after the fourth
rising core_clk edge after core_rst_n falls at the latest, so that the sample
at the fifth edge sees them, and a codeword that was streaming ends without
its last beat. Every codeword in flight is lost without a counter update.
Beats on the pcs\_ port are ignored while the core is in reset. CTRL returns
to 0x1, STATUS to 0, and the counters are cleared by the sweep. The AHB slave
keeps running and answers with ERROR as given in section 5.2.

A fab reset returns the AHB slave to idle. ahb_hreadyout is 1, ahb_hresp is 0
and ahb_hrdata is 0 after the fourth rising fab_clk edge after fab_rst_n falls
at the latest, so that the sample at the fifth edge sees them. The sample at
the fourth edge can still show the second cycle of an ERROR. An access in
progress is abandoned. The core keeps decoding.

6.3 First Accepted Transfer
---------------------------

Each port's logic leaves reset two rising edges after its reset port rises,
when the reset synchronizer releases. The following table gives the first
transfer that each port accepts.

==========  ============================================  ========================================
Port group  After core reset                              After fab reset
==========  ============================================  ========================================
pcs\_       A beat sampled at the third rising core_clk   Not affected.
            edge after core_rst_n rises is accepted.
            pcs_valid must be 0 at the first two edges.
dfr\_       All outputs 0. The first beat comes at        Not affected.
            latency L after the first codeword or block.
ahb\_       Every access ends with ERROR until the        The master must not start a transfer
            core-ready level has crossed (section 6.3).   before the third rising fab_clk edge
                                                          after fab_rst_n rises. Address phases at
                                                          the third and fourth edges end with
                                                          ERROR, and from the fifth edge accesses
                                                          are served as usual.
==========  ============================================  ========================================

After a core reset the core-ready level rises 258 core_clk cycles after
core_rst_n rises (two for the synchronizer and 256 for the sweep) and reaches
the AHB side two or three fab_clk edges later.

7 Requests That Meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, and the outcome of input beyond the PCS contract.

+----------------------------------+-------------------------------------------------------+
| Case                             | Outcome                                               |
+==================================+=======================================================+
| AHB read of COUNT and a counter  | Serialized through one read-modify-write port. An     |
| update of the same ONU           | update done before the read's read-modify-write is    |
|                                  | in the value returned, and one done after it counts   |
|                                  | from zero. When both are ready in the same cycle the  |
|                                  | update goes first. No increment is lost or counted    |
|                                  | twice.                                                |
+----------------------------------+-------------------------------------------------------+
| Read of one COUNT word and an    | Serialized the same way. A read clears only the       |
| update or read of another word   | 32-bit word it returns.                               |
| of the same ONU                  |                                                       |
+----------------------------------+-------------------------------------------------------+
| Two counter updates              | Cannot meet. FEC codewords end at least 17 cycles     |
|                                  | apart, and so do their due times.                     |
+----------------------------------+-------------------------------------------------------+
| Counter update during the sweep  | Waits in the four-entry update queue and is applied   |
|                                  | after the sweep. With L = 256 none falls due there.   |
+----------------------------------+-------------------------------------------------------+
| Sub-word (HSIZE ≠ 2), unaligned  | Two-cycle ERROR. No register or counter changes, so   |
| or unmapped access               | a byte read never clears a counter.                   |
+----------------------------------+-------------------------------------------------------+
| Write to LATENCY, UNCORR_ONU or  | Two-cycle ERROR. Nothing changes.                     |
| COUNT                            |                                                       |
+----------------------------------+-------------------------------------------------------+
| Any access while the core is in  | Two-cycle ERROR. Nothing changes.                     |
| reset or the sweep runs          |                                                       |
+----------------------------------+-------------------------------------------------------+
| Access pending when a core       | If the core served it before the reset reached the    |
| reset starts                     | core, it can end with OKAY, and the reset undoes its  |
|                                  | effect. Otherwise it ends with a two-cycle ERROR once |
|                                  | the bridge's fab mask is active.                      |
+----------------------------------+-------------------------------------------------------+
| Fab reset alone, with or         | The slave returns to idle (HREADYOUT 1, OKAY) and     |
| without an access in progress    | the access in progress gets no response. Its          |
|                                  | request takes effect in the core once if it crossed   |
|                                  | before the core saw the fab reset, otherwise not at   |
|                                  | all. The reset creates no request, also after an      |
|                                  | odd number of completed accesses. The core keeps      |
|                                  | decoding, and CTRL, STATUS and the counters keep      |
|                                  | their values.                                         |
+----------------------------------+-------------------------------------------------------+
| Core reset alone                 | The fab side keeps running. Accesses end with ERROR   |
|                                  | until the core is ready. The output stops and every   |
|                                  | codeword in flight is lost.                           |
+----------------------------------+-------------------------------------------------------+
| Core and fab reset together      | Each side behaves as after its own reset. The         |
|                                  | later of the two release rules of section 6.3         |
|                                  | decides the first access served.                      |
+----------------------------------+-------------------------------------------------------+
| STATUS event and a write of 1    | The bit stays set, so no event is lost.               |
| to the same bit in one cycle     |                                                       |
+----------------------------------+-------------------------------------------------------+
| Alarm event and a write of 1 to  | The event wins. STATUS[3] stays 1, onu takes the      |
| STATUS[3] in one cycle           | event's ONU and more is 0.                            |
+----------------------------------+-------------------------------------------------------+
| Alarm event in the cycle of a    | The read returns the state before the event and       |
| clearing read of UNCORR_ONU      | clears it. The event then starts a new capture:       |
|                                  | STATUS[3] = 1, onu = the event's ONU, more = 0.       |
+----------------------------------+-------------------------------------------------------+
| Events of two different ONUs     | The read returns the first ONU with more = 1 and      |
| before one read of UNCORR_ONU    | STATUS[3] = 1, and clears all three. Software then    |
|                                  | scans every ONU.                                      |
+----------------------------------+-------------------------------------------------------+
| Core reset with a read of        | If the core served the read before the reset reached  |
| UNCORR_ONU pending               | it, the read can still end with OKAY and return the   |
|                                  | state that it cleared. Otherwise it ends with a       |
|                                  | two-cycle ERROR, whether or not the core served it.   |
|                                  | Either way the reset clears the alarm state, so the   |
|                                  | first read after the core is ready returns 0 unless   |
|                                  | a new event came.                                     |
+----------------------------------+-------------------------------------------------------+
| Fab reset alone, and the alarm   | The alarm state is kept. A read of UNCORR_ONU that    |
|                                  | the reset abandons clears the state in the core if    |
|                                  | its request crossed before the core saw the reset,    |
|                                  | and its value is then lost, as a COUNT read's is.     |
|                                  | After a fab reset software scans every ONU once.      |
+----------------------------------+-------------------------------------------------------+
| CTRL write during a burst        | Each codeword uses the soft_enable value latched at   |
|                                  | its start. A codeword that starts after the write's   |
|                                  | OKAY uses the new value, one that starts before the   |
|                                  | write's request reaches the core uses the old value,  |
|                                  | and one that starts in between may use either.        |
+----------------------------------+-------------------------------------------------------+
| A codeword falls due while       | The due codeword takes the output at its due edge     |
| another streams                  | and the other resumes after its last beat             |
|                                  | (section 4.4).                                        |
+----------------------------------+-------------------------------------------------------+
| Two codewords fall due in one    | Cannot happen. Codewords end in distinct cycles, so   |
| cycle                            | at most one falls due per cycle.                      |
+----------------------------------+-------------------------------------------------------+
| Codeword or block start with all | The new codeword or block is discarded with its       |
| four slots taken (beyond the     | beats up to its end. It gets no output and no counter |
| PCS contract)                    | update, and STATUS.slot_overflow is set.              |
+----------------------------------+-------------------------------------------------------+
| FEC codeword end with the decode | The codeword leaves at latency L as received with     |
| queue full (beyond the PCS       | not_decoded = 1, counts as uncorrectable, and         |
| contract)                        | STATUS.queue_overflow is set.                         |
+----------------------------------+-------------------------------------------------------+
| Decode not finished by the due   | The codeword leaves at latency L as received with     |
| time (beyond the PCS contract)   | not_decoded = 1 and counts as uncorrectable.          |
+----------------------------------+-------------------------------------------------------+

The last row's late winner is dropped in revision B and the derivative
from release 1.9. The levels of the frozen RTL (releases 1.1 to 1.5), and
revision B and the derivative before release 1.9, can give it to a later
codeword of the same slot when a discarded short codeword took the slot in
between. That codeword then leaves with the late winner's corrections and
status (Gunsan-FEC Release Notes, section 11).
