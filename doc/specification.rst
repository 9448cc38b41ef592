.. ============================================================================
.. specification.rst  Nenagh-CSC datasheet and implementation plan
.. ============================================================================

=========================================
Nenagh-CSC cycle-slip detector, datasheet
=========================================

1 Design
========

Nenagh-CSC detects and corrects cycle slips for four carriers of a coherent
optical modem. Upstream carrier recovery raises each symbol to the fourth power
and averages, so its phase estimate is known only to within a quarter turn
("Phase Noise-Tolerant Synchronous QPSK/BPSK Baseband-Type Intradyne Receiver
Concept With Feedforward Carrier Recovery", section II; "Coherent Detection of
Multi-level Coded Optical Signals", section II). A wrong unwrap rotates every
later symbol of that trace by a quarter turn. Every subcarrier sees the same
laser phase noise, so a slip shows as one trace leaving the others.

The block takes one 592-bit word per core_clk cycle, decides for each of eight
traces whether its quadrant has slipped, and passes the same 32 symbols to the
demapper rotated back into their correct quadrant, with one slip flag for each
trace. The pipeline never stalls, and its latency is constant.

A trace is one carrier and polarization. Trace k is carrier k/2 and
polarization k%2, for k = 0 to 7.

The block is one flat hardened level, top module ``nenagh_csc``, in ASAP7 at
1.0 GHz, with about 50,000 cells and 14 SRAM macros.

2 Data format
=============

2.1 Input word
--------------

The input word is given in the following table. Symbol j of a trace is earlier
in time than symbol j+1.

======================  ====================================================
Bits                    Content
======================  ====================================================
64k+16j+15 : 64k+16j+8  I of symbol j of trace k, signed 8 bit
64k+16j+7 : 64k+16j     Q of symbol j of trace k, signed 8 bit
512+10k+9 : 512+10k     phase estimate of trace k, unsigned 10 bit
======================  ====================================================

A phase of 1024 LSB is one full turn, so a quarter turn is 256 LSB.

2.2 Output word
---------------

The output word keeps the symbol layout of the input in bits 511 to 0. Bit
512+k is the slip flag of trace k.

2.3 Fixed-point conventions
---------------------------

The functions below are used throughout. All arithmetic is two's complement.

===================  ========================================================
Function             Meaning
===================  ========================================================
wrapN(x)             x reduced modulo 2^N into the signed range
                     [-2^(N-1), 2^(N-1))
x >>> n              arithmetic shift right, rounding toward minus infinity
sat_neg(x)           -x for an 8-bit value, with -(-128) giving +127
===================  ========================================================

Phase registers hold 16 bits, 10 integer bits and 6 fraction bits (unit
1/64 LSB), and wrap modulo a full turn (2^16).

3 Pipeline and latency
======================

3.1 Timing reference
--------------------

Cycle numbers count core_clk cycles. Cycle 0 is the first cycle in which
in_ready is high after a core reset. A word is accepted in cycle n when
in_valid and in_ready are high in that cycle and at least one carrier is
enabled. Every cycle is a trellis step, and step n is the cycle n at the
input, whether a word was accepted or not. A cycle without an accepted word is
a bubble.

Every stage advances in every cycle. A bubble travels through the pipeline
with its valid bit low and leaves as a cycle with out_valid low. Latency is
therefore counted in cycles and never varies.

3.2 Stages
----------

The stages are listed in the following table. A stage "holds step n in cycle
c" when its register carries the data of step n during cycle c. SMOOTHER_TAPS
is written N.

===============================  ======================  ====================
Stage                            Holds step n in cycle   Clock region
===============================  ======================  ====================
input register                   n+1                     phm
phase model P1 (offset, ref)     n+2                     phm
phase model P2 (weighting)       n+3                     phm
phase model P3 (mean, resid.)    n+4                     phm
smoother delay line, tap 0       n+5                     phm
smoother delay line, tap N/2-1   n+4+N/2                 phm
smoother S1, S2, S3              n+5+N/2 to n+7+N/2      phm
branch metric                    n+8+N/2                 vit
add-compare-select               n+9+N/2                 vit
traceback and reversal buffer    decision out n+108+N/2  vit
rewrite                          n+109+N/2               sym
output register                  n+110+N/2               sym
===============================  ======================  ====================

The latency L, from the cycle in which a word is accepted to the cycle in
which it leaves with out_valid high, is therefore

    L = 110 + N/2

which is 118 cycles at N = 16 and 122 at N = 24, within the limit of 136.
Throughput is one word, 32 symbols, in every cycle.

4 Phase model
=============

4.1 Registers
-------------

The phase model keeps one offset o_k and one slip state s_k (2 bits, the
quarter turn at which the trace stands) for each trace, the quarter frame F
of the last accepted word (8 bits, section 4.3) and a flag seeded, all reset
by the core reset to zero, and eight normalized weights n_k (section 4.5),
reset to 32. Its inputs are the phase estimates phi_k of the word, the
carrier enables, the weights w_k and the tracker shift ts, all from the
register map (interface description 3.2). The common phase is not a register:
each word's common phase C is the weighted mean of its eight traces, taken
against its own reference trace (sections 4.2 to 4.4).

4.2 P1: reference and offset removal
------------------------------------

The reference trace r of a word is the lowest-numbered trace whose carrier is
enabled at entry, in the cycle in which the word is accepted, so its carrier
was enabled when the word was accepted.

For a valid word with seeded set, each trace's phase is taken against its
offset and against the reference trace::

    Cref = ({phi_r, 6'b0} - o_r) mod 2^16
    y_k  = ({phi_k, 6'b0} - o_k - Cref) mod 2^16          (so y_r = 0)

For the first valid word after reset (seeded clear), every offset is loaded
from its trace's full-turn difference to the reference trace::

    y_k  = 0
    Cref = {phi_r, 6'b0}
    at the end of the cycle: o_k <= {(phi_k - phi_r) mod 1024, 6'b0},
                             seeded <= 1

The seed fixes the quadrant frame of every trace at the first word, so a link
that starts at any common phase, or with any static offset on one trace, is
decoded with all quadrants at 0 (second plan review, case 1).

The carrier enables read in the cycle after entry, while the word is in the
input register, choose the traces that take part in the agreement of section
4.3, and the normalized weight of a trace whose carrier is disabled in that
cycle is cleared at its end. The word is weighted with the normalized weights
as they stand in the next cycle, while it is in P1::

    n'_k = n_k as left at the end of the cycle after entry
         = 0 if carrier k/2 is disabled in that cycle

4.3 P2: quarter-turn agreement and weighting
--------------------------------------------

Each trace's position against the reference is split into a whole number of
quarter turns and a deviation within the quarter turn. The whole quarter
turns, less the difference of the two traces' slip states, are the same for
every trace that has not slipped since its slip state was last taken, and
the value that most enabled traces agree on is taken for all. A common move
of any size between two accepted words is therefore followed, while a trace
that leaves the others by a quarter turn neither moves the mean nor takes the
others with it.

Where two values have as many votes, the one that keeps the word's quarter
frame nearest to the previous accepted word's wins. The quarter frame of a
word is Cref + (A - s_r) * 2^14, which is its common phase C without the
weighted deviation, and F holds its bits 15:8::

    q_k    = (((y_k + 2^13) >> 14) - s_k + s_r) mod 4
    t      = ((Cref[15:8] - F + 32) mod 256) >> 6
    p      = (s_r - t) mod 4
    A      = p if no value of q_k is held by more enabled traces than p,
             else the lowest of the values held by the most enabled traces
    dev_k  = wrap14(y_k)                            (unit 1/64 LSB)
    prod_k = n'_k * dev_k
    end of the cycle:  F <= (Cref[15:8] + 64 * (A - s_r)) mod 256

Here t is the number of whole quarter turns from F to Cref, rounded, and p
is the value of A that leaves the quarter frame where it was. A tie comes
from a slip when one carrier is enabled, or from slips of half the enabled
traces. A slip of the reference trace moves Cref by a quarter turn and every
other q_k the opposite way, so p follows the other traces. A slip of the
other trace leaves Cref in place, so p stays with the reference.

The reference trace has q_r = 0 and, unless CTRL changed in the cycle after
entry, takes part in the agreement. With words in every cycle, a new slip
stands out in the votes of three words before the trace's slip state takes
it. The agreement holds while the traces whose slips stand out are fewer
than the others, and on a tie while Cref, apart from the slip, has moved by
less than an eighth of a turn since the previous accepted word. A slip of
any one enabled trace is therefore taken on that trace for every setting of
CARRIER_EN. A tie in the first words after a gap over which the common phase
moved by an eighth of a turn or more cannot be told from a slip, and goes
to the frame. The mean uses the same s_r as the vote.

4.4 P3: mean and residual
-------------------------

::

    mean  = ((A - s_r) * 2^14 + ((sum over k of prod_k) >>> 8)) mod 2^16
    e_k   = wrap14(y_k - mean)
    res_k = wrap16(y_k - mean) >>> 6                (signed 10 bit, unit 1 LSB)
    C     = (Cref + mean) mod 2^16                  (common phase of the word)

At the end of the cycle after a valid word's P3 cycle (P4) the offsets and
slip states are updated::

    P4:  o_k <= (o_k + inc_k) mod 2^16,
         inc_k = 0 when ts = 0, else (e_k + 2^(ts-1)) >>> ts
         s_k <= ((res_k + 128) >> 8) mod 4

With normalized weights that sum to 256 the mean is the weighted mean of the
traces' positions, each taken within a quarter turn of the agreed one. The
sum of the n'_k is at most 256 and falls short of it by less than one per
enabled trace (section 4.5). When every enabled weight is 0, the sum term is
0 and the common phase is the reference trace's phase taken to the agreed
quarter turn, C = Cref + (A - s_r) * 2^14.

For a word accepted in cycle n the phase model reads its inputs in the
following cycles:

==============================================  =========
Input                                           Cycle
==============================================  =========
carrier enables that choose the reference       n
o_k, carrier enables for the vote and clearing  n+1
n_k, s_k, F                                     n+2
update of F                                     end of n+2
update of o_k and s_k (P4)                      end of n+4
==============================================  =========

A word therefore reads o_k as left by the word accepted four cycles ahead of
it and s_k as left by the word three cycles ahead. The offset update takes
the extra cycle for its rounding shift, and with a tracker gain of 2^-ts that
delay changes nothing that matters. The offset trackers follow
the quarter-turn deviation e_k only, so they never absorb a slip.

On a bubble, o_k, s_k, F and seeded hold.

4.5 Weight normalization
------------------------

The weights are scaled so that the enabled ones sum to 256, less the
rounding, whatever their register values::

    w'_k = w_k if carrier k/2 is enabled, else 0
    W    = sum over k of w'_k                        (0 to 2040)
    n_k  = 0 when W = 0, else min(255, floor(256 * w'_k / W))

The normalized weights are worked out by a sequential divider in the phm
region, one bit of one trace in each core_clk cycle. A write of CTRL or of a
WEIGHT register starts a pass at the first phm edge after the edge at which
the write takes effect in the core domain, one cycle after it while the phm
clock runs and two cycles after it while the gate is closed, and a later such
write starts it again. The pass sums W over the next 8 cycles and then
divides for traces 0 to 7, 8 cycles each, so n_k takes its new value 16 + 8k
cycles after the pass starts, and every n_k is new at most 74 cycles after
the write. The pass keeps the phm clock gate open. Words in P1 during a pass
are weighted with n_k new for the traces done and old for the others. While
no carrier is enabled the divider writes no n_k.

Since a disabled carrier's n_k are cleared, a carrier that is enabled again
is weighted once the pass started by that CTRL write has restored its n_k.
The reset values (every w_k 0x20, every carrier enabled) give n_k = 32, the
reset value.

5 Smoother
==========

5.1 Delay line
--------------

Each trace has a delay line of N residuals, tap 0 the newest. In every cycle
the line shifts by one. It takes res_k of a valid word, and on a bubble a copy
of the last valid residual of that trace (register last_k). The line and
last_k are reset to zero.

5.2 Window
----------

The window of a step is the line in the cycle in which that step stands at
tap N/2-1. Taps 0 to N/2-2 then hold the N/2-1 later steps and taps N/2 to
N-1 the N/2 earlier steps. The step's own residual is the reference of the
window, and every tap is taken against it, so no wrap falls inside the
window::

    ref   = line[N/2-1]
    u_i   = wrap10(line[i] - ref)               for i = 0 .. N-1
    acc   = sum over i = 0 .. N/2-1 of h_i * (u_i + u_(N-1-i))
    y     = wrap10(ref + ((acc + 128) >>> 8))

The coefficients are symmetric, so only h_0 to h_(N/2-1) are stored, and
mirrored taps are added before the multiplication. h_i is unsigned 8 bit and
pairs tap i with tap N-1-i. The reset value of every h_i is 256/N rounded
down, which is a boxcar of unit gain at N = 8 and 16 and slightly below unit
gain at other lengths.

5.3 Alignment and tie rule
--------------------------

A linear-phase smoother of even length has a group delay of (N-1)/2, half a
step off a whole cycle. The output is assigned to the step at tap N/2-1, so
the window reaches N/2 steps back and N/2-1 steps ahead. With a noiseless
step of 256 LSB at step s and a boxcar, the branch metrics of states 0 and 1
are equal at step s, and the path that changes state at step s and the path
that changes at step s+1 have equal cost. The add-compare-select takes the
hold branch on a tie (section 7.2), which keeps the path that entered the new
state first, so the first rotated word is exactly step s.

6 Branch metrics
================

For each trace and each hypothesis q = 0 to 3 (the trace's quadrant offset)::

    dist_q = |wrap10(y - 256 q)|                (0 to 512)
    bm_q   = dist_q >> 2                        (0 to 128, 8 bit)

The metric margin of a trace is the second smallest of the four bm_q less the
smallest, limited to 63 (6 bit). It is stored with the residual y in the trace
store for slip capture.

7 Viterbi search
================

7.1 Trellis
-----------

Each trace has its own trellis of four states, the quadrant offset s = 0 to 3.
A state is reached from itself (hold), from s-1 (plus, the quadrant rose by
one) or from s+1 (minus), all modulo 4. A change of quadrant costs the slip
penalty P, a register of 8 bits.

7.2 Add-compare-select
----------------------

Path metrics PM_s are 12 bits wide and wrap. They are compared by the sign of
their 12-bit difference, and a <= b means wrap12(a - b) <= 0. The spread of
the metrics stays below 2P + 2 * 128 = 766 < 2048, so the comparison is always
right. For each state::

    a = PM_s                   (hold)
    b = PM_(s-1) + P           (plus)
    c = PM_(s+1) + P           (minus)
    if a <= b and a <= c: sel = 00, m = a
    elif b <= c:          sel = 01, m = b
    else:                 sel = 10, m = c
    PM_s <= (m + bm_s) mod 4096

Hold wins every tie, and plus wins a tie against minus. On a bubble the path
metrics hold and every sel is 00. The path metrics reset to zero.

The survivor word of a step is 64 bits: sel of trace k and state s at bits
8k+2s+1 : 8k+2s.

After the step at position 31 of a block (section 7.3), the best end state of
each trace is the state with the smallest path metric, the lowest state
winning a tie.

7.3 Traceback
-------------

Steps are grouped in blocks of 32: block b holds steps 32b to 32b+31. The
survivor word of a state gives its predecessor: hold keeps s, plus gives s-1
and minus gives s+1 (a value of 11, which is never written, is read as hold).

The quadrant of every step of block b is decided by tracing back from the best
end state of block b+1 through block b+1 and then through block b. The
decision q_k(n) of step n is the state of trace k at step n on that path.

The survivor memories form two pairs of fakeregfile_64x64 macros. Blocks
alternate between the pairs (block b in pair b%2), and within a pair one
macro holds even steps and one odd steps, at address {b[2:1], position[4:1]}.
In each period of 32 cycles one block is written, the merge pointer traces the
previous block from its best end state in 16 cycles, reading two steps a
cycle, and the decode pointer traces the block before that in the next 16
cycles from the state that the merge found. Each macro sees at most one read
and one write in a cycle. Decisions come out in reverse order, two a cycle,
and a 32-entry reversal buffer puts them back in order. Alternate blocks are
stored in opposite directions in the buffer, and an entry is read before it is
written in the same cycle, so one block fits. A step leaves the buffer three
periods after it was written.

8 Store and rewrite
===================

8.1 Symbol and trace stores
---------------------------

The symbols of trace k are delayed in their own fakeregfile_128x64 macro, one
64-bit word per step. The residual y and metric margin of all eight traces
(128 bits) are delayed in two more macros of that shape. Each store is a
circular buffer addressed by step number modulo 128, written and read in every
cycle at a fixed distance, with the write mask held at all ones.

8.2 Rewrite
-----------

Each symbol of trace k in step n is rotated by q_k(n) quarter turns::

    q = 0: (I, Q)
    q = 1: (sat_neg(Q), I)
    q = 2: (sat_neg(I), sat_neg(Q))
    q = 3: (Q, sat_neg(I))

The slip flag of trace k is set in a valid word when q_k(n) differs from q_k
of the last valid word before it. The register that holds the last valid
quadrant is reset to 0. On a cycle with out_valid low, out_data has no defined
value.

8.3 Counters and capture
------------------------

At every valid output word the word counter increments and the slip counter
of each flagged trace increments (saturating at 65535). A clear in the same
cycle as an increment leaves the counter at 1.

The slip capture of a trace holds the new quadrant, the metric margin and the
residual y of one slip step, with a captured bit that is set when it is
loaded and cleared by reset or by a clear of that trace. The cycles in which
the capture of trace k is loaded are given in the following table.

===================  ======================================================
Revision             Capture of trace k loaded when
===================  ======================================================
releases 1.0 to 1.2  trace k is flagged
1.3                  trace k is flagged, and the captured bit is clear or
                     trace k is cleared in the same cycle
===================  ======================================================

The capture therefore holds the latest slip in the base, and the first slip
after reset or after a clear in revision 1.3. In both revisions a clear in
the same cycle as a slip leaves the capture loaded with that slip, so no slip
is lost. Revision 1.3 adds no register, because the captured bit serves as
the hold condition.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are given in the following table.

==========  ===================================  ======  ============  ===========================
Clock       Source                               Period  Uncertainty   Domain
                                                         setup / hold
==========  ===================================  ======  ============  ===========================
core_clk    port core_clk, southwest corner      1.0 ns  30 / 8 ps     datapath, all macros
hclk        port hclk, south edge                2.0 ns  40 / 8 ps     AHB slave
scan_clk    ports core_clk and hclk, shift only  10 ns   40 / 8 ps     every scan flop
==========  ===================================  ======  ============  ===========================

The chip muxes its scan clock onto both clock ports, so the block has no
clock mux and one tree per port serves both modes. hclk is asynchronous to
core_clk.

9.2 Modes
---------

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift``
test_mode is 1, every regional clock gate is open through its test enable,
and scan_clk is created on both clock ports as one clock. OpenSTA passes no
edge through a clock gate whose test enable is held at 1, so the shift
constraints hold scan enable at 1 on the SE pin of every scan flop and leave
the gates' SE pins free, where they are timed as gating checks. With
test_mode high the resets bypass their synchronizers and are timed as
ordinary tester inputs at 40% of scan_clk. In ``func`` they keep a bound of
one core_clk period, with hold not checked. The
functional crossings are then timed as one clock, and the scan flop's D pin
keeps its hold check, so hclk's tree is balanced to core_clk's insertion
within the skew limit.

9.3 Resets
----------

core_rst_n and hresetn are active low and asynchronous at the port. Each
passes a two-stage synchronizer in its own domain, and the logic uses the
result synchronously, because no ASAP7 scan flop has an asynchronous reset.
In test_mode each synchronizer is bypassed, so the tester controls the reset
directly. Valid bits, pointers, configuration, counters and every feedback
register (offset trackers, slip states, the seeded flag, normalized weights,
path metrics, the smoother line) are reset. Feed-forward datapath registers
are not. hreadyout is high and hresp OKAY while the hresetn port is low,
ahead of the synchronizer.

The synchronized core reset, stretched by 8 cycles past its release, opens
every regional clock gate, so gated registers see their reset. in_ready is
low while the synchronized core reset is asserted and rises in the cycle it
releases (cycle 0). The behaviour of each reset alone is given in the
interface description, section 5.

9.4 Port budgets
----------------

The port budgets are given in the following table. Each counts from the mean
arrival of the port's clock at the registers that face the port, so the
block's insertion delay lies inside the reference and the chip balances its
own clock to that arrival. An input that may change 40 ps after that edge
therefore needs no hold delay beyond the skew among the port registers, which
is held within 30 ps of the mean.

==============================  =========  =============  ==============
Ports                           Clock      Input delay    Output delay
                                           min / max
==============================  =========  =============  ==============
in_valid, in_data               core_clk   40 / 400 ps    \-
in_ready                        core_clk   \-             450 ps
out_valid, out_data             core_clk   \-             450 ps
hsel to hwdata, hready          hclk       0 / 1000 ps    \-
hreadyout, hresp, hrdata        hclk       \-             1000 ps
test_mode, scan_en, scan_in     scan_clk   0 / 40%        \-
scan_out                        scan_clk   \-             40%
==============================  =========  =============  ==============

In shift the input budgets have a minimum of 0, against 40 ps in func, so
the input registers, every register that a reset reaches through the
test_mode bypass and every crossing between the two trees keep hold slack
for both modes. The flow's own view of the func constraints, in which
test_mode and scan_en are free, therefore gives in_valid and in_data a
minimum input delay of 0 and takes back the hold exceptions of the resets
and of the crossings, so that its hold repair covers shift as well.

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF. The
output budget leaves 1000 - 450 - 30 = 520 ps for clock to output, buffering
and the route from the output register, so the input and output registers
stand within 20 um of their edges. The flow places every register that a
signal port reaches through buffers and inverters in a 6 um band beside its
pin before global placement. in_valid, in_ready, hsel, hready, htrans[1],
hwrite, hsize, haddr[11:2], hwdata[11:0], hreadyout and hresp enter or leave
logic ahead of any register by design, and are not held to the band.
scripts/port_distance.tcl measures the distance of every port register from
its pin's die edge on the routed database.

9.5 Scan
--------

There are 16 scan chains. Chains 0 to 13 hold core_clk flops and chains 14 and
15 hold hclk flops, no chain mixes domains, and lengths are balanced within
each domain. The core_clk flops are taken region by region from west to
east (the ungated flops with ctl) and by position within each region, and
cut into 14 equal chains, so a chain crosses the skew between two regions'
trees at most once and at most three chains do. Once the tree is built,
each chain is stitched again by leaf buffer: from its scan_in pin it takes
the nearest leaf's flops, nearest first, then the leaf nearest to where it
stands, and so on, so a shift hop within a leaf sees almost no skew. A
synchronizer's two stages stay together, and no chain ends on the first
stage of a synchronizer. The scan flop (SDFHx1) has only QN, so a chain
inverts. In shift the regional gates are opened by scan_en on their test
enable. Every scan port has a BUFx2 of its own beside its pin.

scan_en reaches the 6,734 SE pins through a tree built with the chains: the
pins are grouped on a 12 um grid, each group under a BUFx4 at its centroid,
and the groups of each 48 um tile under a BUFx12f that the port's input
buffer drives.

10 Clock trunk and regional gates
=================================

10.1 Regions
------------

core_clk feeds four regional clock gates (wrapper ``clock_gate`` around an
ICG cell), one at each tap of a planned trunk along the south side. The
regions are given in the following table.

======  ============================================  =========================
Region  Contents                                      Enable
======  ============================================  =========================
ctl     core-side configuration, counters, access     stretched reset, access
        handshake, in_ready                           pending, sym enable
phm     input register, phase model, smoother         stretched reset, in_valid
                                                      at the port, phm activity
vit     branch metrics, add-compare-select,           stretched reset, vit
        traceback, trace store                        activity
sym     write register, symbol store, rewrite,        stretched reset, sym
        output register                               activity
======  ============================================  =========================

Only the enable registers, the activity counter, the step counter,
synchronizers and reset logic sit on the ungated branch at each tap.

10.2 Enables
------------

An activity counter, reset to its maximum, is cleared when a word is accepted
and counts up to 255 otherwise. The phm region runs while the counter is
below N+12 (the word has left the smoother and the line holds only copies of
the last residual), in any cycle where in_valid is high at the port, and
while the weight normalizer has a pass waiting or running (section 4.5). The
vit and sym regions run while it is below L+4. Carrier enables decide at
entry which words are accepted, and words already in a region keep its gate
open. The ctl enable
ignores the carriers, so the register interface never locks.

A region whose gate opens early only repeats the work of a bubble, so the
enables change no output. While the vit gate is closed no survivor word and
no best end state is written, and the traceback meets stale words from before
the gap. These lie only on bubble steps, whose quadrants are never used,
because every valid step is decoded from the best end state of the block
after it, which is written with the gate open. The step counter is ungated, so block alignment and
store addresses follow the cycle number whatever the gates do.

10.3 Trunk as built
-------------------

The trunk is built of BUFx12f buffers, one at the core_clk port and a
repeater every 90 um along it, running east at y 36.2 um just north of the
southern macros. No repeater stands within 30 um of the last tap, where it
would add a stage and save no wire, so the trunk has two buffers. The four
gates are ICGx4 cells two rows north or south of the trunk, toward their
sinks, and each taps the trunk segment that passes it. The trunk nets carry
a rule of double spacing at the minimum width on M6 and M7, since the DRC
deck forbids an even multiple of the minimum width there. The global router
gives every clock net that drives no register (the trunk, the gates' clock
nets, the register-file branches and the upper levels of each tree) the
layer range M6 to M7, where the resistance per um is about 60% of that of
M4 and M5. ``make trunk-check``
requires that 80% of the routed wire of each trunk net lies on M6 and M7.

The register files of a region hang on a branch of their own: a BUFx16f
beside the gate, on its output net, drives an SLVT BUFx10 at each file's
clock pins. A file clocked ahead of the registers that write it needs less
hold delay on its inputs, and the write paths have more than 250 ps of setup
slack at SS to give (run 024). Pads ahead of each file's buffer bring the
file to no earlier than the latest register less 62 ps by the tree step's
estimate at SS with the late derate, so the 80 ps skew limit over all sinks
keeps 18 ps for the pads' own error and for routing.

The hclk leaf buffers stand at the centroid of the registers that they
drive. The nearer taps, the ungated branches and the hclk root are padded
toward the latest region's mean arrival, with no pad allowed to take a group's
latest sink past the latest sink before padding. The positions, the measured
latency and skew of each region and where that latency is spent are given in
the trunk plan (doc/trunk_plan.rst), which is generated from the routed
database and checked against it.

Routing shifts the regions' arrivals by different amounts, so the skew over
all sinks is measured again on the routed block. While it exceeds 77 ps
there, the threshold stage after the ECO stage (flow/clock_trim.tcl) moves
padding buffers on the latest sink's clock path from RVT to LVT, nearest the
root first, keeping each move only if the skew falls. When no pad helps, it
moves the LVT buffers between the region's gate and the latest sink to SLVT,
nearest the sink first, by the same rule, because a leaf that the ECO stage
splits for clock slew runs about 35 ps late behind its split buffer and has
no pad on its path (run 036). The flavors share one footprint and pin
shapes, so no wire changes. The trim target leaves 3 ps of
the 80 ps limit for the power step that follows in the same stage, whose
flop swaps change the clock pins' loads (0.1 ps of skew in run 034).

11 Physical plan
================

The RTL was frozen at commit 15bf009, and the outline below was fixed with
it: a core of 189.54 by 126.36 um (23,950 um2) in a die of 191.70 by
128.52 um (24,637 um2), which the synthesis of that RTL fills to 54.5% at the
floorplan.

11.1 Outline
------------

The outline is a rectangle of aspect 3:2, long east-west, sized at the
synthesis with SMOOTHER_TAPS = 8 so that cells, taps and macros fill 53% of
the core. The terms of the derivation are given in the following table.

===================================================  ==========
Term                                                 Area (um2)
===================================================  ==========
standard cells after synthesis                       8,321
scan flops in place of plain flops (6,354)           463
register files (4 x 8.36 x 28.0, 10 x 8.36 x 33.6)   3,745
taps and end caps (about 4,900 x 0.029)              145
total                                                12,674
===================================================  ==========

12,674 um2 at 53% needs 23,913 um2, a core of 189.4 x 126.3 um. Rounded to
whole sites and rows it is 3,510 sites by 468 rows, 189.54 x 126.36 um
(23,950 um2). The die adds 1.08 um (four rows) on each side, 191.70 x
128.52 um. With the RTL as last placed (6,730 flops, 8,632 um2 of cells) the
floorplan measures 54.5%.

11.2 Register files
-------------------

Coordinates are in um from the die origin, lower left corner of each macro.
The macros are placed by flow/macro_place.tcl, which finds them by master and
hierarchy. The positions are given in the following table.

===========================================  ======  =======================  ======
Macros                                       x       y                        Orient
===========================================  ======  =======================  ======
symbol store g_trace[0..2], column 1         133.54  93.792, 47.472, 1.104    MY
symbol store g_trace[3..5], column 2         149.90  93.792, 47.472, 1.104    MY
symbol store g_trace[6..7], column 3         166.26  93.792, 1.104            MY
survivor g_survivor[0..1], trace g_half[0]   64.82   99.408, 69.408, 1.104    MY
survivor g_survivor[2..3], trace g_half[1]   117.18  99.408, 69.408, 1.104    R0
===========================================  ======  =======================  ======

The kit's register files have every signal pin on one edge, on M4. The
symbol memories stand in three columns of three, three and two in the east
third, flush with the north and south edges of the core, with their pins
facing east toward the rewrite strip between the last column and the east
edge. With the pins east, 384 of the 512 read bits cross another column on
M6. The four survivor memories, as two pairs at the north edge, and the two
trace store memories at the south edge form two columns that face each other
across a 44 um strip that holds the branch metrics, the add-compare-select
units and the traceback.

11.3 Channels and halos
-----------------------

The channels were sized for about five hold buffers on each register file
input (50 ps at every corner), and a register file has 80 data, address and
enable inputs, so 400 BUFx2 cells (29 um2) on its pin side. With the files
clocked ahead of their writing registers (section 10.3) and the HB4 delay
cell for hold, the routed block of run 025 holds 459 hold cells on all 14
files' inputs together. Each symbol column has an 8 um channel on its pin
side, and the rewrite strip east of the last column is 16 um wide, which
keeps the output registers within 20 um of the east edge. The inner 4 um of every pin-side channel is a soft placement
blockage, kept for the pin escapes and the hold buffers. Rows are cut 1 um
around every macro (the keep-out), and the power grid keeps the same 1 um
halo. The east Viterbi column stands one 8 um channel west of the first
symbol column, where the write register sits. Two survivor macros of a pair
stand 2 um apart. The figures are given in the following table.

============================  ========
Dimension                     Value
============================  ========
pin-side channel, symbol      8 um
reserved in each channel      4 um
rewrite and output strip      16 um
Viterbi strip                 44 um
keep-out around each macro    1 um
gap within a survivor pair    2 um
============================  ========

11.4 Pins
---------

Pins are placed by flow/pin_place.tcl on M4 (west and east edges) and M5
(south edge), within the regions given in the following table.

=================================================  ========================
Ports                                              Region
=================================================  ========================
in_valid, in_data[591:0], in_ready                 west edge
out_valid, out_data[519:0]                         east edge
core_clk                                           south, x 2 to 6 um
hclk                                               south, x 6 to 10 um
core_rst_n, hresetn, AHB-Lite                      south, x 10 to 93.85 um
test_mode, scan_en, scan_in[15:0], scan_out[15:0]  south, x 97.85 to 189.70 um
=================================================  ========================

11.5 Power grid
---------------

The grid carries VDD and VSS only and is built by flow/power_grid.tcl. The
layers are given in the following table.

=====  ===========  ======  =========  ====================================
Layer  Direction    Width   Pitch      Use
=====  ===========  ======  =========  ====================================
M1     horizontal   0.018   0.54       rails
M2     horizontal   0.018   0.54       rails
M5     vertical     0.12    5.4        straps, between the register files
M5     vertical     0.12    2.7        straps over every register file,
                                       onto its M4 supply pins
M6     horizontal   0.288   5.4        straps, over the whole core
M7     vertical     0.288   5.4        straps, the block's supply pins
=====  ===========  ======  =========  ====================================

The chip grid lands on every M7 strap, so the block's own drop is the drop
from its M7 pins down to each cell and register file. Cuts between M6 and M7
use a cut pitch of 0.34 by 0.08 um, because pdngen's own pitch leaves them
34 nm apart against the 45 nm of the DRC deck. Nothing is routed above M7.

The grid is sized for the register files, which draw most of the current.
On the sign-off workload at SS the block takes 120 mW, or 190 mA at 0.63 V.
Each register file takes 6.9 mW (the 4.9 mW that its Liberty view gives its
clock pins at 1 GHz and the 2 mW per macro of the sign-off limits), that is
11 mA, all of it through the M4 strips of its supply pins. The standard cells
take the other 23 mW, spread over the core at under 0.1 mA per 5.4 um square.

The resistances are those of the sign-off extraction: M5 0.463, M6 0.38 and
M7 0.401 ohm per square, and 11.8 ohm per cut of V4 and V5 and 8.2 ohm per
cut of V6. A 0.12 um M5 strap is then 3.9 ohm/um and a 0.288 um M6 strap
1.3 ohm/um. A crossing of M5 and M6 holds two cuts (5.9 ohm), a crossing of
M6 and M7 four (2.05 ohm), and each M4 pin strip takes two cuts under each M5
strap that crosses it.

The first grid put M6 at three times the core pitch over the symbol columns
and M5 at the core pitch over every register file. A symbol memory was then
fed through two M6 straps of each net, which met a single M7 strap, and two
M5 straps, so its 11 mA passed two M6 to M7 crossings (5.5 mA each) and four
M5 to M6 crossings. The drop came to 21.9 mV (3.48%) on VDD and 22.6 mV on
VSS, nearly all of it in those crossings and the M5 runs between them
(run 017). The Viterbi memories, under the core grid, were crossed by one or
two M5 straps of a net according to where they stood on the 5.4 um pitch,
and the east survivor pair dropped 15 mV.

The grid of the following table gives each register file at least three M5
straps of each net, each meeting an M6 strap every 5.4 um, and each M6 strap
over a symbol memory reaches three M7 pins across the memory and its pin
channel. The expected drop for a symbol memory is given in the following
table.

========================================  ==========  ==========  ======
Part of the path                          Current     R           Drop
========================================  ==========  ==========  ======
18 M6 to M7 crossings (6 straps by 3)     0.6 mA      2.05 ohm    1.3 mV
M6 from the M7 crossing to the M5 strap   0.3 mA      3.5 ohm     1.0 mV
18 M5 to M6 crossings (3 straps by 6)     0.6 mA      5.9 ohm     3.6 mV
M5 between crossings, 5.4 um fed at ends  0.11 mA/um  3.9 ohm/um  1.5 mV
M4 pin strips and their cuts              0.25 mA     \-          1.0 mV
total                                     11 mA       \-          8.4 mV
========================================  ==========  ==========  ======

That is 1.3% of 0.63 V, within the 2% limit with 4 mV to spare. The survivor
memories, 28 um tall with 18 pin strips a net, come out alike. The grid was
first tried on the routed database of run 016, with only the supply wiring
rebuilt, where sign-off's ir check read 6.9 mV (1.10%) on VDD and 6.8 mV
(1.08%) on VSS, worst at the east survivor pair (run 018), and the routed
block of run 023 reads the same, 6.9 mV (1.10%) and 6.8 mV (1.08%). The cost is M6
over the symbol columns, where the straps now take about 13% of the tracks
against 4% before. The read and write buses used 35.7% of M6 there in run
013 (review row R12), so about half of M6 over the columns stays free.

11.6 Hold repair
----------------

Hold is repaired at the tree step and again at global route, 20 ps past zero
in the flow's view of both modes (section 9.4). At the tree step the kit's
HB delay cells, otherwise barred, are allowed for hold alone: HB4xp67 gives
about 37 ps at FF in 0.102 um2, against 15 ps in 0.073 um2 for a BUFx2. A
scan hop within one leaf lacks only about 3 ps, so the SI pins are repaired
in a second pass with HB1xp67 (0.058 um2). Global route repairs with BUFx2.
Once routed, the ECO stage takes out every hold cell whose endpoints keep
15 ps of hold slack without it on the extracted wires, in both modes at SS,
TT and FF. The flow's 20 ps covers the shift from the global-route estimate
to the extracted wires, up to 17.4 ps (run 019), which no longer applies
once the wires are extracted; 15 ps is kept for the difference between the
flow's extraction and sign-off's. Most of the SI pins' cells go then, since
a hop within one leaf has about 17 ps of hold slack without one. The counts
by cause are given in runs 024, 025 and 035.

11.7 Spare cells
----------------

Spare cells let a later change be made in the metal layers alone. They are
placed after global placement in 50 clusters, on a grid of 8 by 5 over the
core moved onto the nearest rows, with further clusters where a point of the
rows would otherwise lie more than 17.5 um from one. The ctl region, which
holds the register map and counters where functional changes land most
often, gets one more cluster for every 100 of its registers (five), each at
the centroid of an equal share of them. Legalization leaves every point of
the standard-cell rows within 20 um of a spare, which
scripts/spare_check.tcl measures on the routed database. Each region
(ctl, phm, vit, sym) holds at least one cluster.

Each cluster holds the cells given in the following table, chosen for a
patch of a few gates: the two-input gates and inverters of any logic
change, an AOI and two OAI for enables and muxes, an XOR for compares, a
buffer for a longer wire, a flop and both tie sources.

================  ======  ===================================
Cell              Count   Use
================  ======  ===================================
INVx1             3       inversion, single-rail logic
NAND2x1           2       two-input logic
NOR2x1            2       two-input logic
AOI21x1           1       and-or-invert
OAI21x1           2       or-and-invert, qualified enables
XOR2x1            1       compare, parity
BUFx2             1       a longer wire
DFFHQNx1          1       a register
TIEHIx1, TIELOx1  1 each  constant sources for the patch
================  ======  ===================================

The 750 spare cells (1.2% of the 61,389 logic cells) take 72.9 um2, and
the clusters' own tie cells a further 2.2 um2. They are counted apart from
the standard-cell area target. Their inputs are tied low by a tie cell of
their cluster, their outputs are open, and the gates and ties are
dont_touch, so that repair neither sizes nor removes them. Their supply
pins are joined when they are placed, because global_connect skips
dont_touch cells.

A spare flop's clock is a sink of its region's gated tree, joined to the
gate's clock net at placement and built into the tree with the other sinks.
A tied clock pin would cost nothing in the tree, but sign-off's constrained
check runs check_setup, which reports a register clock pin without a clock,
so that choice cannot be signed off. The clocked flops (D tied low) cost
about 0.5 fF of leaf load each and about 0.9 uW each of clock power at SS
from the cell's internal clock power, 0.04 mW for the 45 flops of run 028a
by sign-off's power check, whose total rose by 0.12 mW with the clock tree
that serves them. They are behind the regional gates, so the gated share
does not fall.

12 Targets
==========

The targets are given in the following table. Each is judged at SS (0.63 V,
100 C) with the 5% derates, and hold also at FF. The sign-off command judges
timing, power and layout, and the project's own scripts under scripts/ judge
the rest.

=======================================================  ==========  =======================
Target                                                   Limit       Judged by
=======================================================  ==========  =======================
setup and hold, both modes                               met         sign-off slack
core_clk insertion, port to every flop and macro clock   350 ps      scripts/clock_report.tcl
pin, latest arrival with the late derate
core_clk skew, spread of those arrivals, overall and     80 ps       scripts/clock_report.tcl
in each region
core_clk flops behind a regional gate                    at least    scripts/clock_report.tcl
                                                         90%
setup of each regional gate enable at its gate, SS and   not         scripts/clock_report.tcl
FF                                                       negative
SLVT cells among all standard cells (fill, decaps and    at most     scripts/vt_share.tcl
taps aside)                                              28%
static IR drop, VDD and VSS, 2 mW per macro              at most 2%  sign-off ir
throughput                                               32 symbols  sign-off bench
                                                         per cycle
latency, equal in every run                              at most     sign-off bench
                                                         136 cycles
=======================================================  ==========  =======================

13 Revision history
===================

Releases 1.0 to 1.2 carry the base function. Revision 1.3 changes the slip
capture and the version field of the ID register. The ports, the data path,
the latency and every other register are the same in both. Every RTL file is
shared except one package, ``nenagh_revision``, which holds the constants
that differ. The base reads it from rtl/revision.sv (file list design.json)
and revision 1.3 from rtl/revision_1_3.sv (file list design_1_3.json), so one
checkout builds both.

The differences are given in the following table.

==================================  ===================  ===================
Item                                Releases 1.0 to 1.2  Revision 1.3
==================================  ===================  ===================
ID version field, bits 15:8         0x01                 0x02
(constant VERSION)
SLIP_CAPTURE k holds                latest slip of       first slip of
(constant FIRST_SLIP_CAPTURE)       trace k (0)          trace k after reset
                                                         or CLEAR (1)
==================================  ===================  ===================
