.. ============================================================================
.. interface.rst  Ports, registers and reset behaviour
.. ============================================================================

================================
Nenagh-CSC interface description
================================

1 Ports
=======

The ports of ``nenagh_csc`` are given in the following table. Every input is
driven by BUFx4_ASAP7_75t_R and every output drives 5 fF at the chip level.

====================  =====  ========  ========  ==============================
Port                  Dir.   Width     Clock     Function
====================  =====  ========  ========  ==============================
core_clk              in     1         \-        datapath clock, 1.0 GHz
core_rst_n            in     1         async     core reset, active low
in_valid              in     1         core_clk  input word valid
in_data               in     592       core_clk  input word (specification 2.1)
in_ready              out    1         core_clk  high when words are accepted
out_valid             out    1         core_clk  output word valid
out_data              out    520       core_clk  output word (specification 2.2)
hclk                  in     1         \-        AHB-Lite clock, 500 MHz
hresetn               in     1         async     AHB reset, active low
hsel                  in     1         hclk      slave select
haddr                 in     12        hclk      byte address
htrans                in     2         hclk      transfer type
hwrite                in     1         hclk      write
hsize                 in     3         hclk      transfer size
hwdata                in     32        hclk      write data
hready                in     1         hclk      bus ready
hreadyout             out    1         hclk      slave ready
hresp                 out    1         hclk      0 OKAY, 1 ERROR
hrdata                out    32        hclk      read data
test_mode             in     1         static    1 in test, bypasses reset
                                                 synchronizers
scan_en               in     1         scan_clk  scan shift enable, opens every
                                                 clock gate
scan_in               in     16        scan_clk  scan chain inputs
scan_out              out    16        scan_clk  scan chain outputs
====================  =====  ========  ========  ==============================

in_ready is low only while the core is in reset. There is no other
backpressure, so in_valid may be high in every cycle. A word presented while
no carrier is enabled is dropped and travels as a bubble.

2 Symbol stream
===============

A word accepted in cycle n leaves in cycle n + L with out_valid high, where
L = 110 + SMOOTHER_TAPS/2 (specification section 3). Words leave in the order
they arrived. A cycle without an accepted word gives a cycle with out_valid
low exactly L cycles later. The word due in the first cycle of the synchronized reset
(the first cycle with in_ready low) still leaves. Later words in flight are
lost, and out_valid is low from the second cycle of the synchronized reset
until the first word accepted after it arrives.

3 AHB-Lite slave
================

3.1 Transfers
-------------

Only word transfers (hsize = 010) are served. A transfer of another size, a
write to a read-only register and an access to an unmapped address end with a
two-cycle ERROR response and have no effect. IDLE and BUSY transfers get a
zero-wait OKAY response. haddr[1:0] is ignored.

Registers in the hclk domain (ID and STATUS) answer with no wait state.
Registers in the core domain are reached through a toggle handshake. The
transfer waits (hreadyout low) while the request crosses to core_clk and the
answer crosses back, typically four hclk cycles for a read and five for a
write, and never more than nine while core_clk runs. With core_clk stopped
and the core out of reset, an access waits until a reset ends it. Write data is taken in the
first cycle of the data phase. A read returns the register's value in one
core_clk cycle during the wait, so a counter is read as one consistent 32-bit
value.

While the core side is in reset, and for two hclk cycles after it leaves
reset, every access to a core-domain register ends with ERROR. A core-domain
access that the core has not served when it enters reset ends with ERROR and
has no effect.

3.2 Register map
----------------

The registers are given in the following table. Addresses are byte offsets.
N is SMOOTHER_TAPS. Bits not listed read as 0 and ignore writes.

========  ==============  ======  =====  ==========================  =========
Offset    Name            Domain  Type   Fields                      Reset
========  ==============  ======  =====  ==========================  =========
0x000     ID              hclk    RO     31:16 0x4E43, 15:8 version   0x4E43VVNN
                                         VV, 7:0 N
0x004     STATUS          hclk    RO     0 CORE_RESET                \-
0x010     CTRL            core    RW     3:0 CARRIER_EN,             0x0000080F
                                         11:8 TRACK_SHIFT
0x014     PENALTY         core    RW     7:0 slip penalty P          0x00000030
0x018     CLEAR           core    WO     7:0 clear SLIP_COUNT and    reads 0
                                         SLIP_CAPTURE of trace k,
                                         8 clear WORD_COUNT
0x020+4k  WEIGHT k        core    RW     7:0 weight of trace k       0x00000020
0x040+4i  COEF i          core    RW     7:0 smoother coefficient    256/N
                                         h_i, i < N/2                rounded down
0x080+4k  SLIP_COUNT k    core    RO     15:0 slips of trace k,      0
                                         saturating
0x0A0+4k  SLIP_CAPTURE k  core    RO     31 captured, 25:24          0
                                         quadrant, 21:16 margin,
                                         9:0 residual y
0x0C0     WORD_COUNT      core    RO     31:0 valid output words,    0
                                         wrapping
========  ==============  ======  =====  ==========================  =========

k runs from 0 to 7. COEF i is mapped for i < N/2 only. STATUS.CORE_RESET is 1
while the core side is in reset as seen from hclk.

The version VV is 0x01 in releases 1.0 to 1.2 and 0x02 in revision 1.3, so
with N = 8 the ID reads 0x4E430108 and 0x4E430208.
SLIP_CAPTURE k holds the latest slip of trace k in releases 1.0 to 1.2, and
the first slip of trace k after reset or after a CLEAR of trace k in revision
1.3 (specification section 8.3). Its captured bit is 1 while it holds a slip,
and its other fields read 0 while the bit is 0.

CARRIER_EN bit c enables carrier c (traces 2c and 2c+1). A carrier's enable
decides at entry whether a word is accepted, and in the cycle after entry
whether its traces are weighted. A word is accepted while at least one
carrier is enabled, and a disabled carrier's traces get a weight of zero in
the common phase and take no part in its quarter-turn agreement. Their
symbols are still rotated and flagged. The weights of the enabled traces are
scaled to a sum of 256, so any values from 0 to 255 give a weighted mean
(specification 4.5). TRACK_SHIFT sets the gain of the
offset trackers to 2^-TRACK_SHIFT, and 0 stops them.

3.3 Concurrent events
---------------------

The outcome where two events meet on one register or resource is given in the
following table.

===============================================  =============================
Events in the same core_clk cycle                Outcome
===============================================  =============================
CLEAR of trace k and a slip of trace k           SLIP_COUNT k = 1, SLIP_CAPTURE
                                                 k holds the new slip
slip of trace k while SLIP_CAPTURE k holds a     SLIP_COUNT k increments,
slip, no CLEAR of trace k                        SLIP_CAPTURE k holds the new
                                                 slip in releases 1.0 to 1.2
                                                 and is unchanged in 1.3
CLEAR of trace k, no slip of trace k             SLIP_COUNT k = 0,
                                                 SLIP_CAPTURE k = 0
CLEAR bit 8 and a valid output word              WORD_COUNT = 1
read of SLIP_COUNT k and a slip of trace k       either value, order free
read of SLIP_CAPTURE k and a slip that loads it  the old or the new capture,
                                                 whole, order free
read of WORD_COUNT and a valid output word       either value, order free
write of WEIGHT, COEF, CTRL or PENALTY while     each word sees the old or the
words flow                                       new value of each register as
                                                 a whole, order free, and the
                                                 normalized weight of each
                                                 trace as a whole
write of CARRIER_EN to 0 while words flow        words in flight drain; later
                                                 words are dropped
===============================================  =============================

4 Configuration changes
=======================

A configuration write takes effect in the core domain between one word and
the next. The phase model reads CARRIER_EN in the cycle after entry and the
normalized weights in the cycle after that, the smoother reads COEF in S2,
and the add-compare-select reads PENALTY, so a change reaches different
stages in different words. The normalized weights follow a write of CTRL or
WEIGHT within 74 cycles, and a carrier that is enabled again is weighted from
then on (specification 4.5). Results near a change are
valid outputs of a mixed configuration, and words well after it follow the new
one.

5 Resets
========

5.1 Core reset alone
--------------------

core_rst_n low clears the datapath, the configuration, the counters and the
slip captures, and drops in_ready two to three core_clk cycles later. In
revision 1.3 the first slip after the reset is the one that a capture holds. The hclk side sees the core
in reset through its own synchronizer of core_rst_n, so STATUS.CORE_RESET rises
and core-domain accesses end with ERROR even when core_clk is not running.
STATUS.CORE_RESET rises two to three hclk cycles after core_rst_n falls at the
port (at once in test_mode), and falls two to three hclk cycles after the end
of cycle 0.
After release, in_ready rises in cycle 0 and a word presented in that cycle is
accepted. The first word accepted fixes the quadrant frame of every trace
(specification section 4.2). A core-domain access starting within two hclk
cycles after STATUS.CORE_RESET falls ends with ERROR.

5.2 AHB reset alone
-------------------

hresetn low returns the slave to idle. hreadyout is high and hresp is OKAY
from the moment hresetn falls at the port until it rises, whatever transfer
was waiting, as AHB-Lite requires of a slave in reset. The master must drive
IDLE while hresetn is low. The datapath runs
on with its configuration, the counters keep counting, and the slip
captures keep what they hold. A write cut off by
the reset takes effect once or not at all, and no access is performed that the
bus did not issue. A core-domain access whose address phase comes in the first cycle after
hresetn rises at the port is held with wait states until the synchronized
reset ends, and is then performed normally. ID and STATUS answer at once.

5.3 Reset pulse widths
----------------------

hresetn must be held low for at least 3 hclk cycles and core_rst_n for at
least 16 core_clk cycles with the clock running. The slave sees hresetn two to
three hclk cycles after the port, so a write in its data phase at that moment
can still take effect once, with the write data of its first data cycle. A
read or write that the core served just before its reset can end OKAY, a read
with the value read before the reset. Otherwise it ends with ERROR. Stale data
is never returned.

5.4 Both resets
---------------

With both resets asserted the block is idle, in_ready is low and hreadyout is
high. The two may be released in either order.
