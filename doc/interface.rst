.. ============================================================================
.. interface.rst  Shaper ports, registers and ordering rules
.. ============================================================================

==============================
Lenzburg-SHP Shaper Interface
==============================

1 Function at the ports
=======================

The shaper takes activations and requeues from the queue manager and
answers with departures. An activation reports a tunnel that has become
backlogged, with the length of its head frame. A departure names the tunnel
whose head frame is to be sent next. For each departure the queue manager
returns exactly one requeue, which carries the length of the tunnel's new
head frame, or 0 when the tunnel has drained. The egress returns credit in
bytes, and departures are issued only while the credit count is above 0. A
register port on its own clock gives access to the configuration, the
status, the counters and the table entry of each tunnel.

The scheduling rules, the sustained departure rate and the commit loop are
given in the Lenzburg-SHP Shaper Specification, sections 2 and 4.


2 Ports
=======

The ports of shp_top are listed below. Each input except dep_ready is
registered by a flop near its pin, and each output is driven by a flop. Inputs are sampled on
the rising edge of their clock, and outputs change only after a rising
edge.

=============  ===  =====  =======  ====================================================
Port           Dir  Width  Clock    Function
=============  ===  =====  =======  ====================================================
clk            in   1               core clock
rst_n          in   1      async    core reset, active low
reg_clk        in   1               register port clock
reg_rst_n      in   1      async    register port reset, active low
act_valid      in   1      clk      activation offered
act_ready      out  1      clk      activation can be taken
act_data       in   32     clk      activation word
rq_valid       in   1      clk      requeue offered
rq_ready       out  1      clk      requeue can be taken
rq_data        in   32     clk      requeue word
dep_valid      out  1      clk      departure offered
dep_ready      in   1      clk      departure can be taken
dep_data       out  16     clk      departure word
egr_credit     in   16     clk      bytes of egress credit returned in this cycle
reg_req        in   1      reg_clk  register request
reg_write      in   1      reg_clk  1 for a write, 0 for a read
reg_addr       in   16     reg_clk  word address
reg_wdata      in   32     reg_clk  write data
reg_ack        out  1      reg_clk  register acknowledge
reg_rdata      out  32     reg_clk  read data, valid while reg_ack is 1
scan_en        in   1               scan shift enable
scan_mode      in   1               scan mode, bypasses the reset synchronizers
scan_in        in   61     clk,     scan chain inputs
                           reg_clk
scan_out       out  61     clk,     scan chain outputs
                           reg_clk
=============  ===  =====  =======  ====================================================

reg_clk may run slower than 200 MHz and may stop while no access is in
progress.

In functional mode scan_en and scan_mode must be 0. The scan chains and
their clocks are given in the Lenzburg-SHP Shaper Specification, section 9.


3 Queue-manager interface
=========================

3.1 Transfers
-------------

The activation, requeue and departure ports use the same valid and ready
rules:

- a transfer takes place at a rising edge of clk at which valid and ready
  are both 1
- once valid is 1, it stays 1 and the data stay unchanged until the
  transfer
- ready can change in any cycle, and the receiver may hold it low for any
  time

act_ready and rq_ready are flop outputs and do not depend on act_valid,
act_data, rq_valid or rq_data in the same cycle. They are low while the
core is in reset or its reset sweep runs, and while the input buffers are
full. Each can stay high at one transfer a cycle.

dep_valid and dep_data are held until the cycle in which dep_ready is
seen high. The shaper offers at most one departure every 2 cycles. The
queue manager may hold dep_ready low for any time. Departures then wait in
the shaper, the selector stops granting when its departure queue is full,
and no departure is lost.

3.2 Formats
-----------

Activation and requeue words have the format below.

=======  ========  ==============================================
Bits     Field     Content
=======  ========  ==============================================
[31:16]  length    frame length L in bytes
[15:0]   tunnel    tunnel number
=======  ========  ==============================================

A tunnel number has the fields below. A departure word is the 16-bit
tunnel number of the departing tunnel, with the base taken from CONFIG.

=======  ===========  ==============================================
Bits     Field        Content
=======  ===========  ==============================================
[15:12]  base         must equal CONFIG.TUNNEL_BASE
[11:2]   index        local index within the bank
[1:0]    bank         bank that owns the tunnel
=======  ===========  ==============================================

3.3 Event rules
---------------

An activation must name a tunnel that is idle or idle-stale and must have a
length of at least 1. The tunnel is then filed with the tags of the
Lenzburg-SHP Shaper Specification, section 2.2.

Each departure must be answered by exactly one requeue for that tunnel, at
any later time and in any order among tunnels. A requeue with a length
above 0 gives the tunnel's new head frame, and the tunnel is filed again. A
requeue with length 0 reports that the tunnel has drained, and the tunnel
becomes idle. A tunnel is not granted again until its requeue has been
filed.

The round trip of a requeue runs from the grant of its departure to the
filing of the requeue in the tunnel's bank. It is the queue manager's
latency from the departure to the requeue plus about 30 clk cycles in the
shaper. The bank and the selector take about 10 clk cycles more from the
filing to the tunnel's next grant, so a tunnel is served at most once in
each round trip plus 10 clk cycles. Only a tunnel whose frame time at
its weight is longer than that is given its full share (the Lenzburg-SHP
Shaper Specification, section 2.1).

At most 16 departures of one bank can await their requeues. A bank at its
share of line rate departs once in 12 cycles, so the round trip must stay
within 188 cycles (157 ns) to keep that rate, since the departure's slot
is freed about 4 cycles after the filing. A longer round trip lowers the
departure rate and breaks nothing.

CONFIG must be written only while no tunnel is filed or in flight. A
requeue that comes back after the base has changed is dropped as foreign,
and its tunnel stays in flight until a core reset.

A departure whose requeue has not come back stops holding back virtual
time soon after line rate, counted from the departure's transfer at the
port, would have carried virtual time past the departure's finish tag
(the Lenzburg-SHP Shaper Specification, section 2.6). From then on a late or lost requeue slows no other tunnel below its
share, and the requeue is still filed at the departure's finish tag. The
departure is also released once that point is passed, but no earlier than
115 clk cycles and no later than 3,180 clk cycles (2.65 us) after the
transfer, and a requeue after the release is filed with the tags of the
Lenzburg-SHP Shaper Specification, section 2.2, for a released departure.
The release of a departure whose finish tag lies at most RELEASE_HOLD
units (4,096 byte times) ahead comes 115 to 146 clk cycles after the
transfer.

A tunnel whose round trip lies between its frame time at its share and
that release is refiled at its finish tag while virtual time moves on, so
its tags fall behind virtual time with each frame. Once a departure's
finish tag trails virtual time by more than RELEASE_LAG units (2^17 byte
times), the departure is released, whatever its age, and its requeue
starts the tunnel at virtual time. The tunnel's start tag, as the
register port reads it, therefore trails virtual time by at most about
2^17 byte times and the advance of its tags by one frame (L x W).

A released departure whose requeue has not been filed expires at least
14,336 clk cycles (12 us) after its transfer, and at most 248,960 clk
cycles (207 us) after it when no interlock or drain delays the bank's
scrub. It is counted in REQUEUE_TIMEOUT of its bank. The time depends on
the bank's load and is given in the Lenzburg-SHP Shaper Specification,
section 2.7. From then on the departure no longer counts against the 16
of its bank. Its
tunnel stays in flight, and a requeue that arrives later is still taken.
A departure that the queue manager has not yet taken (dep_ready held low)
is neither released nor expired. A requeue that the shaper has already
taken into the bank's intake when its departure would expire is filed
first, and the departure then does not expire.


4 Egress credit
===============

egr_credit carries the bytes of egress credit returned in a cycle, or 0 for
none. It has no handshake and is sampled in each cycle. The credit count is
a 24-bit two's complement number. It starts at 0 after a core reset, and
an addition saturates at 8,388,607 (2^23 - 1). A value on egr_credit
reaches the count three clk cycles after its pin register samples it. A departure is
granted only while the count is above 0, and each grant subtracts the
frame length, so the count can fall as low as -65,534. The count can be
read in the CREDIT register.


5 Register port
===============

5.1 Handshake
-------------

The register port uses a four-phase handshake on reg_clk, in the steps
below.

====  =========================================  ===================================
Step  Requester                                  Shaper
====  =========================================  ===================================
1     sets reg_addr, reg_write and reg_wdata,
      and raises reg_req
2                                                raises reg_ack, with reg_rdata valid
                                                 for a read
3     lowers reg_req
4                                                lowers reg_ack
====  =========================================  ===================================

reg_addr, reg_write and reg_wdata must be stable from the cycle in which
reg_req rises until reg_req falls. reg_req must not fall before reg_ack has
risen, and the next request may be raised once reg_ack is low. reg_rdata
stays valid while reg_ack is 1. After a write its value carries no meaning.
The port delays are given in the Lenzburg-SHP Shaper Specification,
section 10.5.

The time to acknowledge is not fixed. A global register is answered after
the crossing into the core clock and back. A per-tunnel access takes one
clk cycle more for the bank's answer register, and also waits behind the
events queued for its bank, for the write-back of an earlier
access to the same tunnel, and for the reset sweep after a core reset.
reg_ack is not raised while the core is in reset, except for an access
that the core answered just before it (section 7.2). All addresses are
acknowledged, including those that hold no register.

5.2 Address map
---------------

The 16-bit word address is decoded as shown below.

============  =============  ===========================================
reg_addr[15]  Space          Decode
============  =============  ===========================================
0             global         reg_addr[14:0] selects a global register
1             per tunnel     reg_addr[14:3] = tunnel[11:0],
                             reg_addr[2:0] = field
============  =============  ===========================================

A per-tunnel address uses the low 12 bits of the tunnel number, without
the base, so tunnel[1:0] selects the bank.

5.3 Global registers
--------------------

The global registers are listed below. Addresses not listed read 0 and
ignore writes.

=============  ===============  ======  ==============  =================================================
Address        Name             Access  Reset           Content
=============  ===============  ======  ==============  =================================================
0x0000         ID               RO      0x5348_5031     fixed identifier
0x0001         CONFIG           RW      0               [3:0] TUNNEL_BASE
0x0002         STATUS           RO      0               [0] init_done of all banks, [1] no departure
                                                        waiting
0x0003         VTIME_LO         RO      0               V[31:0]
0x0004         VTIME_HI         RO      0               [7:0] V[39:32]
0x0005         CREDIT           RO      0               credit count, sign-extended to 32 bits
0x0006         DEPARTURES       RO      0               departures granted, including up to 16 not yet
                                                        transferred, 32 bits, wrapping
0x0007         DROP_FOREIGN     RO      0               events with a foreign base, 16 bits, saturating
0x0008         DROP_ACT_ZERO    RO      0               activations of length 0, 16 bits, saturating
0x0010 + b     DROP_ACT_BUSY    RO      0               bank b, activations of a tunnel that is not idle
                                                        or idle-stale, 16 bits, saturating
0x0014 + b     DROP_RQ_IDLE     RO      0               bank b, requeues of a tunnel not in flight,
                                                        16 bits, saturating
0x0018 + b     WEIGHT_REFUSED   RO      0               bank b, writes of W = 0, 16 bits, saturating
0x001C + b     REQUEUE_TIMEOUT  RO      0               bank b, departures whose requeue was not filed
                                                        in time (section 3.3), 16 bits, saturating
=============  ===============  ======  ==============  =================================================

Bits not named in a register read 0. STATUS.init_done reads 1 once all four
banks have finished their reset sweeps. STATUS[1] reads 1 while neither
the head of the selector's departure queue nor the top's output stage holds
a departure.

The counters are cleared only by a core reset. A read does not clear them,
and writes to them are ignored. A saturating counter stops at 65,535.

5.4 Per-tunnel fields
---------------------

The fields of a tunnel are listed below. They read the tunnel's current
table entry, or the bank's candidate register when the tunnel is its
current candidate.

=====  ==========  ======  =========================================================
Field  Name        Access  Content
=====  ==========  ======  =========================================================
0      WEIGHT      RW      [19:0] inverse weight W
1      STATE       RO      [1:0] state, [31:16] head length
2      START_LO    RO      S[31:0]
3      START_HI    RO      [7:0] S[39:32]
4      FINISH_LO   RO      F[31:0]
5      FINISH_HI   RO      [7:0] F[39:32]
6, 7               RO      0
=====  ==========  ======  =========================================================

The state codes are idle (0), idle-stale (1), filed (2) and in flight (3).
A filed tunnel waits in a wheel or is its bank's candidate. An in-flight
tunnel has departed and awaits its requeue. The head length reads 0
while the tunnel is idle or idle-stale. Bits not named read 0.
Writes to read-only fields are ignored and acknowledged. A write of W = 0
is refused (section 6).

A write of W takes effect at the next tag computation of the tunnel. The
frame whose tags are already computed keeps its F. After a core reset each
tunnel reads as idle-stale, with W = 4,096, both tags 0 and head length 0.

The F of a tunnel whose departure has been released or has expired is
moved up to V when the scrub finds it behind V, so its FINISH fields can read a later value than
the F of its last frame.

The low and high halves of V, S and F are read in separate accesses. While
the tunnel or the shaper has traffic, the two halves can belong to
different values.


6 Drops and refusals
====================

An event that breaks the rules of section 3.3 is taken at its port like
any other, is then dropped, and leaves no trace except its counter. The
cases are listed below.

=====================================================  =========  =================
Case                                                   Found in   Counter
=====================================================  =========  =================
activation or requeue whose base differs from          top        DROP_FOREIGN
CONFIG.TUNNEL_BASE
activation with length 0                               top        DROP_ACT_ZERO
activation of a tunnel that is filed or in flight      bank       DROP_ACT_BUSY b
requeue of a tunnel that is not in flight              bank       DROP_RQ_IDLE b
register write of W = 0                                bank       WEIGHT_REFUSED b
=====================================================  =========  =================

An event that meets more than one case is counted once, in the first row
that it meets.

A dropped requeue does not stand for the requeue of any departure, so the
outstanding departures are not changed by it. The departure that it was
meant to answer expires after the time given in section 3.3, and is
counted in REQUEUE_TIMEOUT b. A refused write of W = 0
leaves the tunnel's W as it was, and is acknowledged like any other write.


7 Resets
========

7.1 Reset lengths
-----------------

Both resets are asynchronous at the pin, active low, and can be asserted
alone or together, with any overlap. Each must be held low for the minimum
length below while its clock runs.

=========  ==========================  ======================================================
Reset      Minimum length              Covers
=========  ==========================  ======================================================
rst_n      8 clk cycles (6.7 ns)       the two-flop synchronizer, the distribution stages,
                                       the banks' own reset registers and the synchronous
                                       reset of the core flops
reg_rst_n  4 reg_clk cycles (20 ns)    the synchronizer on reg_clk, the request's crossing
                                       into the core and the core's drain of an access
=========  ==========================  ======================================================

The top's core logic and the selector enter reset four clk cycles after
rst_n falls and leave it four clk cycles after rst_n rises. The banks
follow one cycle later. The front end enters and leaves reset two
reg_clk cycles after reg_rst_n. In scan_mode the pins drive the resets
without the synchronizers.

7.2 Core reset alone
--------------------

A core reset clears all scheduling state. V, the credit count, CONFIG and
the counters return to 0, queued events and departures are discarded, and
each tunnel takes the reset entry of section 5.4. Transfers taken in the
cycles between the fall of rst_n and the core's entry into reset are lost
with the rest of the state. From the core's entry into reset until the
reset sweep has finished, act_ready, rq_ready and dep_valid are 0. Global
registers are answered as soon as the core has left reset, and per-tunnel
accesses wait for the sweep. The sweep ends, and act_ready and rq_ready can
rise, within 300 clk cycles after rst_n rises.

The register front end is not reset, and reg_ack rises 2 to 3 reg_clk
cycles after the core answers an access. An access that the core answered
at least 3 reg_clk cycles before its entry into reset keeps that answer.
One that it answered later, or had not answered, can be served again after
the reset against the state after it, because the core still sees the
request. A read can therefore return the value from after the reset, and
a write that the core had already taken can be carried out a second time.

A departure taken at the port up to the core's entry into reset was issued
and is owed its requeue. The queue manager must return, or discard, every
requeue owed for such a departure before it activates that tunnel again.
A returned requeue then finds its tunnel idle-stale after the sweep, and
is dropped and counted in DROP_RQ_IDLE. A requeue and an activation of the
same tunnel in one cycle meet the rule, because the requeue is served
first (section 8). A stale requeue that came after the new activation
would be taken as the requeue of the tunnel's next departure, with that
frame's length or as a drain, and the real requeue would then be dropped,
so a tunnel that the queue manager still holds frames for could stay idle
for good. Once its owed requeues are returned, the queue manager must
activate again every tunnel that still has a backlog, as it would a newly
backlogged tunnel, once act_ready has risen. The credit
count restarts at 0, so the egress must return its whole available credit
again, on egr_credit, after the reset (section 4).

7.3 Register port reset alone
-----------------------------

A register port reset clears the front end and lowers reg_ack. The core's
registers and tunnels are not changed. If the core had taken the access in
progress, it completes or drains it without raising acknowledge, and
returns to idle before it takes another. A write that the core had taken
therefore takes effect, and one that it had not taken does not. The front
end takes no new request until the core's acknowledge, as seen through its
synchronizer, is low.

7.4 First access after a reset
------------------------------

The outcome of an access made in the first cycle after each reset ends is
given below.

==========  ================================  ==================================================
Reset       Access                            Outcome
==========  ================================  ==================================================
rst_n       activation or requeue             not taken while act_ready and rq_ready are 0, and
                                              taken once the sweep has finished, as long as
                                              valid stays 1
rst_n       departure                         none offered, dep_valid stays 0 until a grant
rst_n       egr_credit                        a value in the first 5 cycles after rst_n rises
                                              may be discarded, and each later value is added
rst_n       global register                   served once the core has left reset, with the
                                              reset values (STATUS.init_done reads 0 until the
                                              sweep has finished)
rst_n       per-tunnel register               served after the sweep, and reads the swept
                                              entry
rst_n       register access in progress       keeps its answer if the core answered it at
                                              least 3 reg_clk cycles before its entry into
                                              reset, and can otherwise be served again after
                                              the reset (section 7.2)
reg_rst_n   any register access               served normally, and reg_ack can wait for the
                                              core to finish an access taken before the reset
both        any                               as for rst_n
==========  ================================  ==================================================


8 Requests that meet
====================

The outcome, or that the order is free, wherever two requests meet on one
tunnel, register or resource is given below.

======================================  ===================================================================
Requests                                Outcome
======================================  ===================================================================
two events for one tunnel, in any       served in arrival order, the second waiting until the first's
cycles                                  write-back has landed, so the result is that of the two in turn
activation and requeue for one bank in  the requeue is served first, so an activation after a requeue of
one cycle                               length 0 for the same tunnel is taken, and one after a requeue with
                                        L > 0 is dropped as DROP_ACT_BUSY
activation and requeue for different    served independently, and their relative order is free
banks in one cycle
register access and events for one      the register access is served after the activation and requeue of
bank in one cycle                       that cycle
register write of W during traffic on   takes effect at the tunnel's next tag computation, and the frame
that tunnel                             already filed keeps its F
register access to the current          served from the candidate register without waiting for the
candidate of a bank                     candidate to leave
register access to a tunnel between a   held until the write-back lands, then served with the new entry
table read and its write-back
head read and head write of one bucket  the filing waits while the candidate path writes that bucket's head,
in one cycle                            so the read returns the new head
tunnels filed in one bucket             each is inserted at the head of the list, or behind the candidate
                                        when the bucket holds the presented candidate, and the order of
                                        departures among the tunnels of one bucket is free
equal F - V at two or more banks        granted round-robin among those banks
grant and withdrawal of one candidate   the grant pops the withdrawn candidate, and its departure is
                                        issued
egr_credit and a grant in one cycle     both are applied, the credit three cycles after its sample
CONFIG write and events in flight       events taken before reg_ack rises for the write can be checked
                                        against either base, and later ones are checked against the new
                                        base
counter read and increment in one       the read returns the value before or after the increment
cycle
per-tunnel access during the reset      held until the sweep has finished
sweep
requeue and the release of its          either can go first, and a requeue filed first starts at the stored
departure                               F, one filed after the release at the later of V and F
requeue in a bank's intake and the      the requeue is filed first and the departure does not expire
expiry of its departure
======================================  ===================================================================

The width of one bucket, and so the range over which departure order is
free within a bank, is given in the Lenzburg-SHP Shaper Specification,
section 3.3.
