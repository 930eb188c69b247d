==========================
hogchoker-fw Specification
==========================

1 Design
========

hogchoker-fw is a transparent stateful firewall for eight Gigabit Ethernet
ports on one LFE5U-85F-8BG554 device with two 18-Mbit pipelined ZBT SRAMs.
Two images are built from one Verilog source. Variant A serves two links of
four ports, each link with a trusted port (T), an untrusted port (U) and both
sides of an external IP encryptor, its plaintext side (P) and its ciphertext
side (C). Variant B serves four segments of two ports, inside (I) and outside
(O). Both variants are bridges. Frames are forwarded unmodified, no address is
learned, and each port faces one point-to-point peer.

The ports are numbered 0 to 7. Ports 0 to 3 use the left quad PHY and ports
4 to 7 the right one. The role of each port is given in the following table.

====  =====  ==============  ==============  =================  ==============
Port  PHY    Variant A link  Variant A role  Variant B segment  Variant B role
====  =====  ==============  ==============  =================  ==============
0     left   0               T               0                  I
1     left   0               U               0                  O
2     left   0               P               1                  I
3     left   0               C               1                  O
4     right  1               T               2                  I
5     right  1               U               2                  O
6     right  1               P               3                  I
7     right  1               C               3                  O
====  =====  ==============  ==============  =================  ==============

In variant A the link is port bit 2 and the role port bits 1 to 0. In variant
B the segment is port bits 2 to 1 and the role port bit 0.

The design is divided into a shell and a variant core. The shell holds the
RGMII MACs, the header parsers, the ingress frame buffers, the egress ports,
the SRAM controller, the clock and reset block and the host interface, and it
keeps the same placement regions in both variants. The core holds the rule
engines, the connection-state engine, the verdict sequencer, the counters and
the drop log.

A frame is received in its own RX clock domain and written into the ingress
buffer of its port while the parser extracts its header. When the frame has
ended with a good FCS and has been stored whole, its header record crosses
into the core domain. The rule engine of the link or segment finds the first
matching rule, and the connection-state engine checks or updates the
connection table in the SRAM bank. The verdict returns to the transmit domain,
where the read side of the ingress buffer pairs it with the stored frame and
forwards or discards the frame. Frame data never leaves the 125 MHz domains.

2 Forwarding
============

2.1 Verdicts of variant A
-------------------------

Every IPv4 or ARP frame gets one verdict from the action of the first
matching rule, or from the default action of its ingress port when no rule
matches. The actions are DROP, FORWARD, BYPASS and ACCEPT. The verdicts of
variant A are given in the following table. A lookup of kind INSIDE opens or
refreshes an entry and lets the frame pass whether or not the entry is found,
except that an open refused by the new-connection limiter drops the frame. An
open refused because the table is full forwards the frame without an entry
(section 5.4). A lookup of kind OUTSIDE lets the frame pass only when the
entry is found.

=======  =======  ======  =======================  ==================================
Ingress  Action   Egress  Lookup                   Frame passes
=======  =======  ======  =======================  ==================================
T        FORWARD  P       INSIDE, encrypted path   always, unless the limiter refuses
T        ACCEPT   P       INSIDE, encrypted path   always, unless the limiter refuses
T        BYPASS   U       INSIDE, clear path       always, unless the limiter refuses
T        DROP     none    none                     never (reason RULE)
U        FORWARD  C       none                     always
U        BYPASS   T       OUTSIDE, clear path      only on an entry (else NO_STATE)
U        ACCEPT   T       none                     always
U        DROP     none    none                     never (reason RULE)
P        FORWARD  T       OUTSIDE, encrypted path  only on an entry (else NO_STATE)
P        ACCEPT   T       none                     always
P        BYPASS   none    none                     never (reason BAD_ACTION)
P        DROP     none    none                     never (reason RULE)
C        FORWARD  U       none                     always
C        ACCEPT   U       none                     always
C        BYPASS   none    none                     never (reason BAD_ACTION)
C        DROP     none    none                     never (reason RULE)
=======  =======  ======  =======================  ==================================

The egress of T takes the default stream of P and the bypass stream of U.
The egress of U takes the default stream of C and the bypass stream of T.
The egress of P and C each have one source. A frame from T reaches U only on
a BYPASS verdict of a committed rule bank.

2.2 Verdicts of variant B
-------------------------

Each segment forwards between its inside port I and its outside port O. The
verdicts of variant B are given in the following table.

=======  =======  ======  =======  ==================================
Ingress  Action   Egress  Lookup   Frame passes
=======  =======  ======  =======  ==================================
I        FORWARD  O       INSIDE   always, unless the limiter refuses
I        ACCEPT   O       INSIDE   always, unless the limiter refuses
I        BYPASS   none    none     never (reason BAD_ACTION)
I        DROP     none    none     never (reason RULE)
O        FORWARD  I       OUTSIDE  only on an entry (else NO_STATE)
O        ACCEPT   I       none     always
O        BYPASS   none    none     never (reason BAD_ACTION)
O        DROP     none    none     never (reason RULE)
=======  =======  ======  =======  ==================================

Every variant B entry uses the clear path value 0.

2.3 Default actions
-------------------

Each port has a default action bit in the committed rule image, 1 for
FORWARD and 0 for DROP, which applies when no rule of the list matches. A
default FORWARD has the meaning of a FORWARD rule on that port, so it is
stateful on T, P, I and O. A default can never be BYPASS or ACCEPT.

Until the first successful commit after configuration, no rule matches and
the configuration defaults in the following table apply. They are also the
fallback when the active bank fails its check after a core reset.

=======  ====  =====================  ================================================
Variant  Role  Configuration default  Effect
=======  ====  =====================  ================================================
A        T     FORWARD                T frames go to P and open encrypted-path entries
A        U     FORWARD                U frames go to C
A        P     FORWARD                P frames go to T only on an encrypted-path entry
A        C     FORWARD                C frames go to U
B        I     DROP                   nothing passes from I
B        O     FORWARD                O frames pass only on an entry, so none pass
=======  ====  =====================  ================================================

2.4 Frames dropped at reception
-------------------------------

The MAC and the parser drop the following frames before any lookup and count
them in the port counters. No header record is released for them.

- Frames with an FCS error or with RX_ER asserted during the frame.
- Frames shorter than 64 bytes or longer than 2,000 bytes, counted from the
  destination address through the FCS.
- Frames whose Ethertype directly after the source address is neither
  0x0800 (IPv4) nor 0x0806 (ARP). 802.1Q tagged frames are dropped in this
  version.
- IPv4 frames with a version other than 4, an IHL below 5, a bad header
  checksum, a total length beyond the frame payload or a total length below
  the header length.
- TCP, UDP and ICMP first fragments whose total length does not cover the
  transport bytes the key needs: 14 for TCP (up to the flags), 4 for UDP, 6
  for an ICMP echo and 2 for other ICMP types.
- ARP frames whose hardware type, protocol type or address lengths are not
  those of Ethernet and IPv4. No other ARP field is checked.

Each frame ends with one status. When several checks fail, the status is
the first of the following table that applies.

========  ======  =================================================  ===============
Priority  Status  Cause                                              Counter
========  ======  =================================================  ===============
1         2       RX_ER during the frame, or in the preamble         rx_symbol_errors
                  before an SFD
2         3       shorter than 64 or longer than 2,000 bytes         rx_length_errors
3         1       FCS error                                          rx_fcs_errors
4         4       Ethertype, IPv4 header or transport length check   rx_not_ip
none      0       every check passed                                 rx_frames
========  ======  =================================================  ===============

A frame still running after 2,001 bytes is ended there with status 3. The
preamble may have any number of 0x55 bytes, none included, before the SFD.
Any other byte before the SFD ends the carrier event, and the MAC waits for
RX_DV to fall. False carrier and carrier extension are ignored and not
counted. An IPv4 protocol other than TCP, UDP and ICMP passes the checks and
has ports 0.

2.5 ARP
-------

An ARP frame carries no connection and never causes a lookup. It passes on a
FORWARD from T, I, U or C and on an ACCEPT rule from any role. On a BYPASS
rule from T it goes to U as a request of kind NONE, and on a BYPASS rule from
P, C, I or O it is dropped with reason BAD_ACTION, as every frame of those
roles is (sections 2.1 and 2.2). On a FORWARD from P or O,
which needs an entry, it is dropped with reason NO_STATE. ARP
toward the trusted or inside side therefore needs an ACCEPT rule. Rules match
ARP frames with the match-ARP flag, taking the sender protocol address as the
source address, the target protocol address as the destination address,
protocol 0 and ports 0.

2.6 Fragments
-------------

A non-first fragment (fragment offset not zero) carries no ports. The parser
reports its ports as 0, and it never causes a lookup. On an opening action
(T or I) it passes with the verdict of its rule and opens nothing. On a
checking action (U BYPASS, P FORWARD, O FORWARD) it is dropped with reason
FRAGMENT, so toward the trusted or inside side it needs an ACCEPT rule. It
never takes BYPASS. A non-first fragment from T that matches a BYPASS rule
follows the default egress to P instead, so a fragmented bypass datagram is
never delivered in clear. Its first fragment leaves on U and the rest on P.
No fragment table is kept.

3 Connection tracking
=====================

3.1 Connection key and path
---------------------------

The connection key is oriented. It holds the link or segment number, the
protocol, the inside address and port and the outside address and port. For
an INSIDE lookup the source is inside, and for an OUTSIDE lookup the
destination is inside, so both directions of one connection give one key. The
path bit is part of the hashed key. It is 1 for the encrypted path between T
and P and 0 for the clear path between T and U and for all of variant B. A
clear frame from U therefore never matches a connection that T opened through
the encryptor. The VLAN ID field of the key is reserved and zero in this
version.

3.2 Openers and protocols
-------------------------

An INSIDE lookup opens an entry when the key is not found and the frame is an
opener. The openers are a TCP SYN without ACK, any UDP frame and any ICMP
frame, in each case only when the frame is not a non-first fragment. The key
fields of each protocol are given in the following table.

=====================  ==================================
Protocol               Inside and outside ports
=====================  ==================================
TCP (6), UDP (17)      source and destination ports
ICMP (1), type 8 or 0  identifier in both port fields
ICMP, other types      {type, code} in both port fields
other protocols        0 in both port fields, never opens
=====================  ==================================

An echo request from inside and its reply therefore share one entry. An ICMP
error message from outside does not match the entry of the connection that
caused it and needs an ACCEPT rule. A protocol other than TCP, UDP and ICMP
passes from inside on its rule and is never admitted from outside without an
ACCEPT rule.

3.3 TCP states
--------------

A TCP entry follows the states in the following table. An INSIDE frame that
is not found and is not an opener passes without opening an entry.

===========  =========================================================  ==============
State        Entered by                                                 Idle time
===========  =========================================================  ==============
SYN_SENT     SYN without ACK from inside, key not found                 IDLE_EMBRYONIC
ESTABLISHED  outside frame with ACK in SYN_SENT                         IDLE_TCP
FIN_IN       FIN from inside in ESTABLISHED                             IDLE_TCP
FIN_OUT      FIN from outside in ESTABLISHED                            IDLE_TCP
CLOSING      FIN from outside in FIN_IN, or FIN from inside in FIN_OUT  LINGER
===========  =========================================================  ==============

A repeated SYN from inside in SYN_SENT refreshes the entry. A frame takes at
most one transition, so an outside frame with ACK and FIN in SYN_SENT enters
ESTABLISHED and its FIN is not taken. An RST in either direction frees a TCP
entry at once, and the RST frame itself passes. In CLOSING every frame of the
connection passes in both directions, so the final ACK and any retransmitted
FIN pass. A CLOSING entry keeps the last-seen second of the frame that
completed the close, so the linger counts from the second FIN and later
frames do not stretch it. Every other frame that passes on an entry sets its
last-seen time to the current second of its bucket. The state word is
written only when the TCP state or the last-seen second changes.

An entry whose age already exceeds its idle time, but which the sweep has
not freed yet, is treated as absent at lookup. An opener from inside opens
it again in place, another INSIDE frame passes without state, an OUTSIDE
frame is dropped with reason NO_STATE, and an RST changes nothing.

UDP and ICMP entries have the single state OPEN, with the idle time
IDLE_OTHER.

3.4 Idle expiry
---------------

Time is counted on a one-second tick that is divided into 131,072 phases. The
reference domain produces the phase pulses with a DDS accumulator that adds
131,072 modulo 25,000,000 in each 25 MHz cycle, so the pulses are exact on
average and at most one reference cycle early or late. The state domain
counts the phase φ (17 bits) and the second S (15 bits), which advances when
φ wraps to 0.

Each bucket b has its own second, now(b) = S − 1 while φ < b and S otherwise,
so the second boundary of bucket b falls at phase b. The age of an entry is
(now(b) − last seen) modulo 2^15. The sweep visits bucket b shortly after φ
passes b and frees every entry whose age exceeds its idle time. An entry
whose last frame passed at time t is therefore freed between idle time and
idle time + 1 s after t, plus the delay of the sweep job, or one second
later when a request held its bucket at the visit. Until then it is treated
as absent at lookup (section 3.3).

The idle times are set in the registers IDLE_TCP (3,600 s), IDLE_EMBRYONIC
(30 s), IDLE_OTHER (60 s) and LINGER (2 s). Each is limited to 16,383 s, half
the age range, so an entry is always freed long before its age wraps.

A simulation of the top level can shorten the second. The testbench option
+fast_tick holds the phase pulse of the time base (phase_pulse_ref) asserted,
so φ advances in every reference cycle and a second lasts 131,072 reference
cycles (5.243 ms) instead of 25,000,000. The idle time registers, the state
engine and the millisecond pulse of the limiter are unchanged, so the idle
times count in shortened seconds. A sweep job takes more than the 3.6 state
cycles of a shortened phase, so the sweep falls behind φ and frees expired
entries late. Such a run checks the lookup of an expired entry exactly and
the expired and live entry counts only within bounds. The time base unit test
checks the full count of 131,072 phase pulses and 1,000 millisecond pulses
in 25,000,000 reference cycles, and one phase pulse per reference cycle in
the state domain while the pulse is held.

3.5 New-connection limiter
--------------------------

The limiter is a token bucket that receives LIMIT_RATE tokens each
millisecond and holds at most LIMIT_BURST tokens. It starts full after a
state reset, and a lowered LIMIT_BURST caps it at once. The token is checked
before placement and spent when the open is placed in the table or in the
stash. Tokens are taken by the decision stage, one request at a time in
decision order. An open without a token is refused with reason LIMITER, the frame is
dropped and the refusal is counted, even when the key matches an expired
entry. LIMIT_RATE = 0 disables the limiter, which is the configuration
default. A disabled limiter takes no token and adds none, so it keeps its
tokens until LIMIT_RATE is set again. One limiter serves all links or
segments.

4 Data path
===========

4.1 Reception and header release
--------------------------------

Each RGMII receive interface is captured in its own RX clock domain by input
delay cells and IDDRX1F cells, one byte per 125 MHz cycle. The MAC checks the
preamble and SFD, RX_ER, the FCS and the length, and the parser extracts the
header fields while the frame is written into the ingress buffer of its port.
The header record is released to the header FIFO only when the frame has
ended with a good FCS and consistent lengths, the buffer has taken the whole
frame and the header FIFO has room. Otherwise the frame is discarded and
counted once. A bad frame counts in the receive error counter of its status
(section 2.4). A good frame counts in rx_buffer_full when the buffer or the
header FIFO is full, and in drop_reset when a reset or the flush handshake
after it holds the write side of the buffer (section 8.1). Every header
record therefore has a stored frame, and a bad frame never reaches the rule
or state engines.

The MAC ends a frame about 5 rx cycles after the last FCS nibble at the
pins. The ingress buffer registers its end-of-frame decision and releases the
header record and the frame descriptor one rx cycle after the frame end, so
the header record is released about 8 rx cycles after the last FCS nibble.
A frame that cannot be committed in that cycle, because a crossing FIFO is
full, is counted as buffer full. The capture path is
never reset. After an rx_n reset the MAC waits for RX_DV to fall before it
takes a frame, and a frame in progress at the reset is dropped without a
status. The MAC counters survive an rx_n reset.

4.2 Tag and verdict pairing
---------------------------

Each header record carries a tag of the port number and a 12-bit sequence
number. The sequence number of a port counts the released header records. It
starts at 0 at configuration and is never cleared by any reset, so a verdict
issued before a reset is always older than every frame stored after it. The
verdict returns with the same tag. Verdicts of one port leave the core in the
order of its frames, whether or not they needed a lookup.

Only requests that need the connection table (kind INSIDE and OUTSIDE) are
sent to the state engine. A request of kind NONE is answered in the core by
the verdict order unit, which keeps an order queue of 32 entries per port in
tag order. A lookup result fills its entry only when its sequence number
matches the oldest waiting lookup of its port, and a result without such an
entry, which can follow a core reset alone, is discarded. The head of a
queue leaves for the verdict sequencer when it holds its verdict, so a
verdict of kind NONE waits only behind older lookups of its own port. Each
port holds 32 credits, taken when its header enters a rule engine and
returned when its verdict leaves the queue, so a full queue stalls only its
own port. When a state reset flushes the request and result crossings, every
lookup still waiting is answered DROP with reason STATE_RESET, one per port
and core cycle, and no request is accepted until that is done, so a port
forwards again after a state reset without any other reset (Design Review,
R15). A NONE verdict reaches the verdict sequencer 5 core cycles after its
request at the earliest, and a lookup result 6 core cycles after it leaves
the result FIFO.

The read side of each ingress buffer compares the sequence number of each
arriving verdict v with that of the oldest waiting frame f, as
d = (v − f) modulo 4,096. The outcomes are given in the following table.

+---------------------+----------------------------------------------------------------------------+
| Comparison          | Outcome                                                                    |
+=====================+============================================================================+
| d = 0               | own verdict: the frame is forwarded or dropped by it                       |
+---------------------+----------------------------------------------------------------------------+
| 1 ≤ d < 2,048       | newer verdict: the frame is dropped (NEWER_VERDICT), and the next frame is |
|                     | compared                                                                   |
+---------------------+----------------------------------------------------------------------------+
| d ≥ 2,048           | older verdict: the verdict is discarded                                    |
+---------------------+----------------------------------------------------------------------------+
| no verdict in 20 µs | the frame is dropped (LATE_VERDICT)                                        |
+---------------------+----------------------------------------------------------------------------+

A frame is forwarded only with its own verdict. The 20 µs are 2,500 tx
cycles, counted from the time the frame's descriptor enters the frame table
of the read side, and the drop takes effect in the cycle after (transmit
path out-of-context run record). At line rate a port stores at most 30 frames in 20 µs, far fewer
than the 2,048 sequence numbers of the comparison window.

4.3 Ingress buffer and bypass stream
------------------------------------

Each port has an 8,192-byte ingress buffer. It is written one byte per rx
cycle and read four bytes per tx cycle, and the read port is shared by two
streams, one for the default egress and one for BYPASS frames. Each stream
keeps arrival order, and a frame for one destination never waits behind a
frame for the other. Buffer space is freed in arrival order, so a frame that
waits at the oldest position holds the space of every later frame, even of
frames already sent.

A congested U port must not make T lose frames bound for P. When the
occupancy of a buffer exceeds the bypass fill level of 960 words (3,840
bytes), a bypass frame that holds the oldest position and is not being read
is dropped with reason BYPASS_FULL, and its space is freed at once. The
default stream is never dropped at the fill level. Section 10.5 derives the
worst use.

The buffer keeps up to 128 frames in its frame table. Verdicts that arrive
before their frame's descriptor wait in a verdict store of 16 entries, which
drops its oldest entry when a seventeenth arrives. A verdict for a frame of
another port is ignored.

4.4 Egress
----------

The egress of a merged port (T and U in variant A) alternates frames between
its direct source and the bypass stream of the other port when both have a
frame waiting, so a frame waits for at most one frame of the other source.
After a bypass frame is dropped at the fill level while the merge chooses,
the bypass stream offers no frame for a few cycles, and the direct source
can send one more frame first. Every other egress has one source. A frame
starts on the wire only when it is complete in the buffer, so a frame never
underruns.

The TX MAC sends a 7-byte preamble, the SFD, the frame and a gap of 12 bytes.
When the next frame is already waiting at the end of the eleventh gap byte,
the gap ends there. A peer at +100 ppm then cannot fill a buffer that is
drained by a board oscillator at −100 ppm (section 10.5). IEEE 802.3 requires
a 1 Gb/s receiver to accept gaps shortened to 8 bytes. The gap is shortened
whenever a frame waits, not only under a clock offset. After a tx reset ends,
the line stays idle for a full 12-byte gap before the next frame.

An egress port samples port down at the first word of each frame and
discards a frame for a port that is down or in reset with reason
EGRESS_DOWN. The merge takes the frame from its buffer word by word as if it
were sent, so the buffer frees it as a sent frame. At the first word the
merge sends a registered discard pulse back to the ingress buffer of the
stream, which registers it again beside its counters and counts the frame in
drop_reset of the ingress port. STATUS bit 16 + n shows port n down and
IRQ_STATUS bit 2 reports each change of that bit. A verdict with egress 3,
or with egress OTHER on a port without a bypass stream, drops its frame. The
merge serves the bypass stream first after a reset. The egress registers its
source grant one cycle ahead of the take and holds one word for the MAC.
Each port takes the verdicts of the verdict FIFO from a register of its own,
which lies between the FIFO and the port, and registers them again before it
stores them, so no path runs from the FIFO's synchronizers across the die into
the verdict store in one tx cycle. The first data word leaves the buffer 16 to 19 tx cycles
after its verdict arrives on an idle stream, the spread coming from the
four-way rotation of the frame table reads, and the first frame byte after
the SFD is on the pins 15 tx cycles after the first word is offered, 30 to
33 tx cycles after the verdict (ingress buffer and egress port unit tests).
Two of these cycles are the read of a stream queue: each bank of 16 entries
is read into its own register, and the bank is chosen in the next cycle.

5 Connection table
==================

5.1 Bank organization
---------------------

The two 512K x 36 pipelined ZBT SRAMs form one bank of 524,288 words of 72
bits. An entry takes two words, a state word and a key word. A bucket takes
four words and holds two entries, so the 131,072 buckets hold 262,144 entries
for the 131,072 connections of the requirement, a load of 50%. Word address
{b, s, w} (19 bits) holds word w of way s of bucket b. Word 0 of a way is
its state word and word 1 its key word.

5.2 Entry bit map
-----------------

The fields of the state word are given in the following table.

+-------+-------------+----------------------------------------------------------------------------+
| Bits  | Field       | Meaning                                                                    |
+=======+=============+============================================================================+
| 71    | parity      | even parity over bits 70 to 0                                              |
+-------+-------------+----------------------------------------------------------------------------+
| 70    | valid       | way holds an entry                                                         |
+-------+-------------+----------------------------------------------------------------------------+
| 69    | path        | 1 encrypted path, 0 clear path                                             |
+-------+-------------+----------------------------------------------------------------------------+
| 68:66 | TCP state   | 0 unused, 1 OPEN, 2 SYN_SENT, 3 ESTABLISHED, 4 FIN_IN, 5 FIN_OUT, 6        |
|       |             | CLOSING, 7 reserved                                                        |
+-------+-------------+----------------------------------------------------------------------------+
| 65:51 | last seen   | second of the last passing frame, in the bucket's own seconds              |
+-------+-------------+----------------------------------------------------------------------------+
| 50    | secondary   | entry lives in its secondary bucket                                        |
+-------+-------------+----------------------------------------------------------------------------+
| 49:47 | overflow    | way 0: overflow count of the bucket, 0 to 7. way 1: reserved 0             |
+-------+-------------+----------------------------------------------------------------------------+
| 46:0  | fingerprint | key bits 46 to 0 (outside address 14 to 0, inside port, outside port)      |
+-------+-------------+----------------------------------------------------------------------------+

The fields of the key word are given in the following table.

=====  ===============  ========================================================
Bits   Field            Meaning
=====  ===============  ========================================================
71     parity           even parity over bits 70 to 0
70:59  VLAN ID          key bits 117 to 106, reserved, written and compared as 0
58:57  link             key bits 105 to 104, link or segment number
56:49  protocol         key bits 103 to 96
48:17  inside address   key bits 95 to 64
16:0   outside address  key bits 63 to 47, outside address bits 31 to 15
=====  ===============  ========================================================

An all-zero word is a valid empty state word, so the scrub writes zeros. The
overflow count of a bucket is the number of entries whose primary bucket it
is and which live in their secondary bucket. It is kept in the state word of
way 0 whether or not way 0 holds an entry. The VLAN ID bits are reserved in
the key, in the key word and in the hash input, so adding the VLAN ID later
changes neither the entry size nor the bucket layout.

5.3 Keyed hash and secret
-------------------------

The two buckets of a key are computed in the state domain from a 128-bit
secret by four rounds of a substitution and mixing network::

    x0 = {9'b0, path, key[117:0]} XOR secret
    for r = 0 to 3:
        s = S(x), the PRESENT S-box {C,5,6,B,9,0,A,D,3,E,F,8,4,7,1,2} on each nibble
        t = s XOR rotl(s, 29) XOR rotl(s, 71), 128-bit rotations
        x = t XOR rotl(secret, 32(r + 1)) XOR ((r + 1) << 120)
    primary   = x[16:0]
    secondary = x[48:32], with bit 0 inverted when it equals the primary

The primary and secondary buckets of a key always differ. The secret is
written by the host into HASH_SECRET0 to HASH_SECRET3 and is cleared only by
configuration, to zero. It takes effect only at the start of a scrub, which
latches it and then clears the table. A new secret is therefore a documented
table flush, and a reset never changes the hash of a live entry. With the
zero secret of the configuration default the buckets of every key are known
in advance, so the host must write a random secret and request a scrub before
the firewall carries untrusted traffic.

5.4 Placement
-------------

An open places the new entry in its primary bucket P when P has a free way.
Otherwise it places it in its secondary bucket S when S has a free way and
the overflow count of P is below 7, sets the secondary bit of the entry and
increments the overflow count of P. When neither is possible, the entry goes
into a free entry of the pending-open stash (section 5.6), the frame is
forwarded at once and the request releases its buckets. When the stash is
full as well, the open is refused with reason TABLE_FULL and counted, its
frame is forwarded and no entry is made, so the replies of that connection
are dropped with reason NO_STATE. A table-full refusal therefore never drops
its frame. A limiter refusal is decided before placement and drops the frame
(section 3.5).

A lookup reads P as one group of consecutive reads, the state words first:
the state word of way 0, the state word of way 1, the key word of way 0 and
the key word of way 1. It compares its key with every stash entry at the
same time. A way is a candidate when its state word has good parity and is
valid, its fingerprint and path match and its secondary bit is 0. A
candidate whose key word matches is a hit. The bank shortens the group to
its two state words when another read group, a due write burst or a search
group is waiting at its start (section 5.10). After a short group the
lookup reads the key words of its candidate ways only, one or two words, as
a key group of its own, and reads no key word when no way is a candidate or
the key is in the stash. Without a hit in P or in the stash, and only when
the overflow count of P is not zero, the lookup reads S and matches the
entries whose secondary bit is 1. S is always read as one full group, so a
hit in S needs no key group. An inside opener without a free way in P reads
S as well, to find room there. A key is never searched
for in S while the count of P is zero, so the count must be exact at all
times.

The decision needs the state words and one match flag per way, and every
key word that a lookup writes is taken from its own key, so the key words of
ways that are not candidates are never needed. A short group and its key
group are read under the same reservations of P and S, so no other slot can
write the bucket between them. An idle bank reads full groups and keeps the
latency of section 5.10. A loaded bank reads two words of P for a lookup
without a candidate in P and three for a hit in P, against four. A lookup
that reads S reads four words of S on any load, because a key group of S
would add a read latency to the lookups that are already the slowest
(section 10.4).

On a hit the new state is computed and the state word is written if it
changed. An RST frees the entry, and when the entry lived in S the overflow
count of P is decremented. On a miss an opener takes a limiter token and is
placed as above. A state word with bad parity never matches, and its way
counts as occupied until the next scrub.

5.5 Move home
-------------

When a lookup hits an entry in S and P has a free way, the entry is moved
home. Its key and state words are written into the free way of P with the
secondary bit cleared, its way in S is written invalid, and the overflow
count of P is decremented. The move costs three writes, or four when the free
way of P is way 1, because the count lives in the state word of way 0.
Moves home keep the share of entries in secondary buckets near 15%, against
27% without them (section 5.12).

5.6 Pending-open stash and migration
------------------------------------

The stash holds up to 16 entries in the state engine, each with the key,
path, TCP state, last-seen second (in the seconds of the entry's P), the
numbers of P and S, and a retry flag. A stash entry is a live connection. A
lookup that finds its key in the stash is a hit, and the entry is refreshed,
advanced, closed or freed by the same rules as a table entry (sections 3.3
and 3.4), under the lookup's own reservations of P and S.

The maintenance unit migrates stash entries into the table one at a time, in
turn. A migration job searches breadth first up to depth 2 and reads without
reserving any bucket:

1. Level 0 reads P and S of the stash entry. A free way in P, or in S with
   the overflow count of P below 7, ends the search.
2. Level 1 takes each entry of P and S, hashes its key and reads its
   alternate bucket, which is the secondary bucket for an entry in its
   primary and the primary bucket for an entry in its secondary. When the
   alternate has a free way, and the move does not raise an overflow count
   above 7, that relocation frees the way.
3. Level 2 takes each entry of the alternate buckets of level 1 in the same
   way, and a found path is two relocations.

The job then executes the path as steps, deepest first. A relocation step
moves one entry between its own P and S, and the final placement step
writes the stash entry into the freed way and removes it from the stash.
Each step is allocated a slot of the in-flight table like a lookup, with the
key of the entry it moves, so it reserves exactly the P and S of that key,
waits for every older holder of either and is waited for by every younger
request of either. It reads both buckets again, confirms that the entry is
still in its source bucket with the expected secondary bit and that the
destination way is still free within the overflow rule, writes and releases.
A step whose confirmation fails writes nothing and ends the job. A
relocation writes the key and state words of the destination way, writes
the vacated state word invalid, sets or clears the secondary bit, adjusts
the overflow count of the entry's primary bucket and translates the
last-seen second::

    last seen in B = now(B) − (now(A) − last seen in A), modulo 2^15

Without the translation, an entry refreshed in bucket A just after A's
boundary and moved into a bucket B whose boundary has not passed yet would
have the age −1 in B, read as 32,767 s, and the sweep would free a live
connection. A stash entry keeps its last-seen second in the seconds of its
P and is translated in the same way when it is placed in S.

A frame of a stashed connection therefore waits at most for one step, never
for a whole job. Its key is found in the stash until the placement step and
in the table after it, because the placement step holds both buckets in
which the entry can live. An entry whose search or step fails gets its
retry flag and is skipped until the sweep has passed both its buckets,
because an expiry there is the likely source of room. A sweep job runs
between a failed migration job and the next migration job, and a due sweep
job runs after at most one migration job (section 5.11), so migrations never
stop the sweep. A live stash entry is never discarded. Only a scrub or a
state reset clears the stash.

5.7 Refresh
-----------

A frame that passes on an entry sets its last-seen second to now(b). The
state word is written only when the TCP state or the last-seen second
changes, so an entry costs at most one refresh write per second. The second
boundary of each bucket falls at its own phase, so the refresh writes of a
table full of active connections are spread evenly over the second instead
of following the tick.

5.8 Sweep
---------

The sweep visits bucket b once a second, shortly after φ passes b. A sweep
job reads the four words of the bucket without a reservation. For each entry
whose age exceeds the idle time of its state it issues a free step. The step
is allocated a slot with the key of the entry, so it reserves the entry's P
and S, one of which is b. It reads both again, frees the entry if it is
still there and still expired, and decrements the overflow count of P when
the entry lived in S. The job then checks every stash entry whose P is b in
the same way and frees an expired one with a stash free step under the same
two reservations, and it marks every stash entry whose P or S is b as passed
for the retry rule of section 5.6. An entry that expires is counted as
expired, and a CLOSING entry freed by the sweep is counted as expired too
(Interface Specification, section 9). The case top_state_stash_retry holds
four retried stash entries at once and checks that each is placed, in P or
in S, only after the sweep has passed its own two buckets.

The sweep visits one bucket per 687 state cycles on average. Section 10.3
counts its words.

5.9 Scrub
---------

A scrub writes zeros into all 524,288 words, one per state cycle, which takes
5.83 ms at 90 MHz. It is requested by a state reset or by a write of 1 to
SCRUB bit 0. From the request until the scrub ends, every new request is
answered without a bank access. An INSIDE request passes without state and
never opens, and an OUTSIDE request is dropped with reason STATE_RESET. The
sweep and the migration are suspended. The scrub starts when no slot holds a
bucket and no step is in flight, so no request writes into the table after
the scrub has cleared it. At its start it latches the current secret, clears
the stash and the live entry count and counts one scrub. A request made
while a scrub runs is kept and starts a second full scrub after the first,
with the secret of that moment. STATUS bit 2 is set from the request until
the scrub ends, and IRQ_STATUS bit 4 is set when it ends.

5.10 State pipeline
-------------------

Only requests of kind INSIDE and OUTSIDE reach the state engine. A request
of kind NONE is answered in the core (section 4.2), so it never takes a slot
or a bank cycle. The in-flight table has 16 slots. A slot holds a lookup or
a maintenance step. Its request fields, key and the words it read live in
distributed RAM addressed by the slot number, and only its phase, its two
bucket numbers, its age and its wait mask are flip-flops, so the slot count
does not set the clock. An age matrix of 16 × 16 bits keeps the order of
allocation.

A request is written into a free slot when it leaves the request FIFO and is
hashed in four pipelined rounds. Its P and S are then compared with the
buckets of every slot, and its wait mask is the set of older slots that hold
either bucket. The slot issues no bank access until its wait mask is empty,
and a holder leaves the masks when it releases. A slot releases its buckets
two cycles after the address of its last write, when the write data has
reached the bank, or at its decision when it writes nothing. No data is
forwarded between slots. A waiting slot reads the bucket after the
write-back, so back-to-back frames of one connection see each other's
updates.

Every wait points from a younger slot to an older holder, and searches hold
no bucket, so the waits form no cycle and every request completes in bounded
time. This is the answer to the crossing-bucket case of the architecture
review (R3). A request X that misses in P and needs S, while a younger
request Y holds S, cannot occur, because X reserved S before Y was
allocated, and Y waits for X. No request is squashed or replayed. The cost
is that a request waits for a bucket it may not need. Fifteen older slots
hold at most 30 buckets, so an unrelated request waits in about 60 of
131,072 cases.

The decision stage takes one slot at a time, at most one every fourth
cycle, because a decision writes up to four words through one serializer
and the stash and limiter flags that it reads are registered. A slot whose
last word arrives while the stage is free and no other slot waits for it
goes in at once. Otherwise it joins a pending set, and the oldest pending
slot goes next, at the earliest three cycles after its last word. The state
words and way flags of each bucket are kept per slot until its decision.
The verdict is known at the decision, and the result leaves at once
when no older slot of the same ingress port still waits for its result, so
verdicts of one port keep their order, a port never waits for another, and
the result never waits for the write-back. Every change to shared state
(stash, limiter tokens, counters) is made by the decision stage, one slot
at a time. A stash entry of key K changes only in a decision of a slot that
holds P and S of K, so the stash compare of a lookup, made after its wait
mask has cleared, stays valid until its decision.

The latency of a single request on an idle bank, from the read of the
request FIFO to the write of the result FIFO, is given in the following
table. The figures were measured by the state engine unit test
(tests/unit/state_engine/run.sh), which fails when a hit in P takes more than
30 cycles or a hit in S more than 45.

=================================================  ============  ======
Request                                            State cycles  ns
=================================================  ============  ======
hit in P, hit in the stash, RST free, miss,        27            300
open placed in P
hit in S, open placed in S, open into the stash,   41            456
open refused with the stash full
=================================================  ============  ======

A request that needs S requests its S group when the words of P have
arrived, without a decision on P, so it takes 14 cycles more. A request of kind NONE that reaches the state
engine is answered in 2 cycles without a slot and counted nowhere, but the
core never sends one (section 4.2).

The bank takes one read or one write per state cycle. Reads are issued in
groups of consecutive words, and groups are never interleaved. The read
groups are given in the following table.

======  =====  ===============================================  ==========================================
Group   Words  Order                                            Read by
======  =====  ===============================================  ==========================================
full    4      state word of way 0, state word of way 1, key    a lookup in P when no other work waits at
               word of way 0, key word of way 1                 its start, every lookup in S
short   2      state word of way 0, state word of way 1         a lookup in P when other work waits at its
                                                                start
key     1, 2   key word of each candidate way, way 0 first      a lookup after a short group
step    8      the order of a full group in P, then in S        a maintenance step
search  4      the order of a full group                        the maintenance unit
======  =====  ===============================================  ==========================================

At each group boundary the bank serves, in this order, the scrub, a burst of
queued writes, the read group of the oldest ready slot, and a search group
of the maintenance unit. The read group of a slot is a lookup group of P or
S, a key group or a step group. A lookup group of P is short when, at its
start, another slot is ready for a read group, a write burst is due or a
search group waits. A lookup group of S is never short. A write burst is due when the write queue holds four writes,
when its oldest write has waited 32 cycles or when a slot waits for a
holder. A key group is requested when the words of a short group have
arrived with at least one candidate way and the key was not found in the
stash, and it is arbitrated like any other read group. The slot keeps its
reservations of P and S from its short group to its key group, so no write
reaches the bucket between them. Steps and searches are never shortened.

A write burst starts when the write queue holds four writes, when its oldest
write has waited 32 cycles, when any slot waits for a holder, or when no
read group is wanted, and it runs until the queue is empty. A search group
waits while a read group is wanted. Once it has waited 96 cycles, it goes
ahead of a read group and of an unforced write burst. A slot competes
for the bank from the cycle after it becomes ready. The bank chooses its
next access in the cycle after the last word of a group, so one-word key
groups can follow each other without a gap. A read never follows a write in
the next cycle (section 5.13), so each write burst costs one idle cycle, and
that is the only cycle in which the bank is idle while a read group is
wanted.

The wait of 96 cycles lets a burst of lookups finish its reads before a
search goes ahead of it. The eight lookups of frames that end together on
all eight ports kept a search waiting for at most 74 cycles in the state
engine latency test (section 10.4). The wait of a search is bounded at any
load, line rate included. Once it has waited 96 cycles, the bank serves it
at the next group boundary, after the rest of a step group or of a running
write burst and the idle cycle after that burst. A burst holds at most 64
writes, four for each of the 16 slots, because no read starts while it runs
and a slot queues its writes at its decision only. The overdue flag is
registered, so a search is granted at most 96 + 1 + 64 + 1 = 162 state
cycles, 1.80 µs, after it asks for the bank. The state engine unit tests
fail when a search waits longer. A sweep job makes one search, so its search
takes at most a quarter of the 687 state cycles in which the phase passes
a bucket (section 5.8).

5.11 Maintenance unit
---------------------

The maintenance unit runs one job at a time: the sweep of one bucket, the
migration of one stash entry, or the scrub. Its searches are groups of
unreserved reads at the lowest bank priority, and it shares the hash with
the request intake. Every write it causes is made by a step in a slot under
the reservations of that slot (sections 5.6 and 5.8), and it issues one step
at a time and waits for its outcome. A sweep job is started when the phase
has passed its bucket. A migration job is started when a stash entry without
a retry flag is waiting and a sweep job has finished since the last failed
migration job. While jobs of both kinds wait, they alternate. While no sweep
job is due, migration jobs that succeed follow each other.

Successful migration jobs are not paced by the sweep, because one migration
job per sweep job drains at most 131,072 entries per second. With the
limiter off, variant B at line rate with short TCP connections opens about
1,984,000 connections per second, about 10% of them through the stash, and
a drain paced by the sweep lets the 16 entries fill within 0.3 ms (Design
Review, R45). The state engine unit test drains stashed opens sent faster
than one per sweep period and checks that the sweep stays within one bucket
of the phase meanwhile.

5.12 Placement figures
----------------------

The placement model fills the table to 131,072 live connections and churns
it with 2,000,000 opens, each matched by one expiry, with eight lookups of
live connections and one lookup of an unknown key per open. It models the
stash, one migration job after each sweep job and the retry after the sweep
has passed both buckets, and it counts bank reads both word by word and as
the four-word groups of the state engine. The results in the following table
come from make model-placement (runs rev1-exp, stash16-exp, stash16-short,
stash16-3s, stash16-2s and stash16-depth1-exp of the run record of the
placement model).

=====================================  ========  =======  =======  =======  =======  ========
Run                                    rev1-exp  stash16  stash16  stash16  stash16  stash16
                                                 exp      short    3s       2s       depth 1
=====================================  ========  =======  =======  =======  =======  ========
Mean lifetime                          60 s      60 s     4 s      3 s      2 s      60 s
Stash entries                          none      16       16       16       16       16
Opens refused                          0.0010%   0        0        0        3.52%    4.14%
Stash peak                             -         2        8        10       16       16
Opens through the stash                -         9.8%     14.2%    16.2%    16.6%    5.5%
Relocations per open                   0.100     0.101    0.151    0.175    0.183    0.054
Entries in secondary buckets           14.6%     14.6%    18.2%    19.8%    21.7%    12.8%
=====================================  ========  =======  =======  =======  =======  ========

The stash of 16 entries and the move depth of 2 meet the target of at most
0.1% refused opens at 131,072 live connections down to a mean lifetime of
3 s. Nearly every stashed entry is placed by its first migration job, one
sweep period of 7.6 µs after its open. The occupancy is set by the few
entries whose search failed, because each waits up to a second for the sweep
to pass both its buckets. A stash of 8 entries reached its peak of 8 at 4 s,
so it has no margin. At 2 s the stash of 16 overflows and 3.52% of opens are
refused, and depth 1 refuses 4.14% at 60 s. Shorter lifetimes at 131,072
live connections mean open rates above 65,536 per second, which only the
new-connection limiter bounds (section 3.5).

The words of a refresh at the 4 s peak mix (run stash16-short) are 4.570
word by word (2.417 state reads, 1.000 key read, 1.152 writes) and 5.987 as
four-word groups. Of the refreshes, 20.9% read S. A migration costs 4.690
group reads and 0.818 writes per open on average, and the largest job took
107 words as groups. An open writes at most 3 words and reads at most 8.
The sweep at 4 s reads 786,441 words as groups and writes 39,173 words per
second.

5.13 SRAM controller
--------------------

Every SRAM output passes an ODDRX1F cell. Address and control are
registered once in the fabric and once in the output cells, and the two
forwarded clocks are ODDRX1F cells with D0 = 1 and D1 = 0 on the phase-shifted
clock of PLL1. Read data is captured by IDDRX1F cells on the state clock,
and their rising-edge output is used. sram_oe_n and sram_adv_ld_n are held
low. A command presented by the state engine in cycle t is on the pins from
edge t + 3, and its read data reaches the engine in cycle t + 7, which holds
while the bank clock lags the state clock by less than one period.

The data pins drive for the whole write data cycle. The output enable of each
pin is the tristate register of its I/O cell, an OFS1P3BX flip-flop on the
state clock that drives T of the pad buffer directly, which nextpnr packs into
the I/O logic. Nine flip-flops, one per byte lane, mark the write data cycle
in the cycle before it, and a write data cycle that starts at the edge that
takes a state reset is not driven. The bank leaves high impedance tCLZ after the edge that samples the write
data, while these pins drive until the next state edge, so a read must not
follow a write in the next command cycle. The state engine groups its writes
into bursts and leaves one idle cycle after each burst (section 5.10), so the
idle cycles cost one cycle per burst instead of one per write. A write may
follow a read at once. The SRAM model of the testbench flags contention on the
data pins, and the state engine unit test shows that it fails when the idle
cycle is removed. The SRAM controller unit test checks twice in each half of
every cycle that the data pins drive in the write data cycles and in no
other, during and after state resets as well, and shows its check failing when
a read follows a write at once. The timing of these pins is budgeted in
section 11.3 with the I/O cell delays and assumed part figures.

5.14 State pipeline model
-------------------------

The state pipeline model (model/state_pipeline.m, checked by rumur with make
model-state) is a transaction model of the slots, the wait masks, the stash,
the maintenance steps and the order queues of sections 4.2 and 5.4 to 5.11.
A group read, a bank write, a search read, a result crossing and a state
reset are each one atomic transition, and every order of the transitions of
different units is explored. The model must finish within five minutes on
one processor.

The model runs at the smallest size at which requests collide. Its sizes are
given in the following table.

========================  =====================================  ============
Parameter                 Model                                  Design
========================  =====================================  ============
slots                     2                                      16
buckets, ways per bucket  4, 1                                   131,072, 2
keys                      3, and 4 in one scenario               any
stash entries             1                                      16
overflow count limit      1                                      7
move depth                1, and 2 in one scenario               2
ports, queue depth        2, 2                                   8, 32
========================  =====================================  ============

Two of the first three keys share their P, two share their S, and the S of
one is the P of the third, so primary and secondary buckets cross, and two
keys fill both buckets of the third and force it into the stash. Covers show
that each collision the model exists for is reached: a lookup that reads P
ahead of an older holder of S, a lookup that waits for a step and a step
that waits for a lookup, a placement step into S, a failed migration and its
retry, an open refused with the stash full, a younger result of another port
that leaves first, and a state reset that answers a waiting lookup with
DROP, reason STATE_RESET. The invariants check that table and stash agree
with the completed requests, that no key has two copies, that overflow
counts are exact, that entries live in their own buckets, that live entries
carry their last update and that the pipeline progresses while work is
pending. Assertions check every lookup decision against the live
connections and every result against the order queue of its port. The
maintenance jobs start in the order of section 5.11, as in
state_maintenance.v.

The model leaves out the following, so none of it is checked by the model:

- The new-connection limiter (section 3.5) and the counters.
- The TCP states (section 3.3). A lookup is an open, an update or a close.
- Last-seen seconds, the refresh and the translation of last seen on a move
  (sections 5.6 and 5.7). An expiry is an event that strikes an entry whose
  buckets no slot holds.
- Host scrubs (section 5.9) and the requests answered during a scrub. The
  scrub of a state reset is part of the reset transition.
- Liveness. The progress invariant shows only that some transition is
  enabled while work is pending, so the alternation of sweep and migration
  jobs, the starvation of a stash entry by its retries and the lag of the
  sweep behind the phase are not checked.
- Words within a bucket. A bucket holds one entry and the overflow count in
  one word, and a bucket read is one step, so the short read groups (state
  words first, key words only on a fingerprint match, section 5.4) and their
  key groups are not in the model. Fingerprints, parity, the second way, the
  free-way choice and the move home of three or four writes are left out
  with them.
- Cycle timing, that is the bank priority, the write bursts, the hash and
  read latencies and the decision stage that takes one slot every fourth
  cycle.
- A move of level 2 together with two lookups, a sweep or a state reset, and
  an expiry while two lookups are in flight.
- A stash of more than one entry, its round-robin pointer and the reuse of a
  stash entry by another key.
- A core reset, a request of kind NONE that reaches the state engine and an
  order queue that stalls its port when full.

The check of commit 982cf3c explored 977,148 states and found no error
(make model-state, runs/state-pipeline-model.md).

6 Rule engines
==============

6.1 Lanes
---------

The 16 physical comparator lanes are the same in both variants and form four
groups of four. Variant A joins two groups into each of its two engines of 8
lanes, and variant B gives each of its four engines one group of 4 lanes.
Rule r of list k goes to engine k, lane r mod L and word r / L, where L is the
number of lanes of the engine. The mapping is given in the following table.

=======  =======  ====================  ==============  ================  =================
Variant  Engines  Lanes per engine (L)  Words per bank  Ports per engine  Cycles per header
=======  =======  ====================  ==============  ================  =================
A        2        8                     16              4 (T, U, P, C)    16
B        4        4                     32              2 (I, O)          32
=======  =======  ====================  ==============  ================  =================

Each lane RAM holds 64 words of 180 bits, word {bank, word[4:0]}, in five
EBR blocks of 36 bits. A rule word uses 171 bits, and the VLAN ID field and
its any flag are reserved in it.

6.2 Match
---------

A rule matches a header when all of the following hold:

- the rule is valid and the bit of the ingress role is set in its port mask;
- its class flag matches the frame (match IPv4 for an IPv4 frame, match ARP
  for an ARP frame);
- protocol_any is set or its protocol equals the header protocol;
- the source and destination addresses match their prefixes (a prefix
  length of 0 matches every address);
- low ≤ port ≤ high for both the source and the destination port range.

ARP frames and non-first fragments have ports 0, so only a range that
includes 0 matches them.

6.3 Search and match reduction
------------------------------

In cycle c of a search, lane l compares rule cL + l. The first match is the
hit of the earliest cycle, lowest lane first. Each cycle a priority encoder
reduces the L hit bits to a lane number, and a running first-hit register
keeps the result of the earliest cycle with a hit, so the reduction never
spans more than L bits in one cycle. A header takes 128/L cycles, and the
next header starts in the cycle after the last word of the previous one.
Each engine takes the header FIFOs of its ports round robin, and a merge
stage takes the requests of the engines round robin into the request FIFO,
serving one request in every cycle while engines wait. An engine holds at
most 4 requests and its output register when the request FIFO is full.

The pipeline stages are issue, lane address, RAM, RAM landing register, rule
word, compare, hit, first-hit encoder and verdict map, followed by the
engine's output queue and the registered merge. On idle engines the request
leaves 128/L + 10 core cycles after the header is taken (26 in variant A,
42 in variant B, measured in the run of the rule engine unit test), plus
the merge contention. The merge registers its pick one cycle ahead. The
search for the next pick starts after the engine that the merge serves in
that cycle, so that engine comes last, and a waiting engine is served in
every cycle. The last of the requests that reach the merge together
therefore waits up to 3 cycles in variant B and 1 in variant A (section
10.4). With every port of an engine receiving a header at once, the last
request leaves at most 3 × 16 + 26 + 1 = 75 core cycles after the headers
are taken in variant A and 32 + 42 + 3 = 77 in variant B.

The result of the search and the action table of section 2 give the lookup
request. Its lookup kind, egress selector, reason, path, TCP flags and opener
bit go with the oriented key to the state engine. The following details
hold as built:

- Ports are taken as 0 when l4_valid is 0, and the TCP flags are used only
  for TCP with l4_valid. The opener bit needs l4_valid.
- A non-first fragment and an ARP frame with an opening action give a
  request of kind NONE.
- The rule index is 0 when no rule matches, and the path bit is 0 for kind
  NONE. For kind NONE the key has the source inside for T, C and I, and the
  destination inside for U, P and O.
- A prefix length above 32 acts as 32, a port range with low above high
  never matches, and a rule with vlan_any = 0 never matches.
- rules_valid is sampled with the bank for each header. A core reset drops
  the headers in flight, and the lane RAMs keep their contents.
  engines_enable = 0 stops new searches only.

6.4 Banks and commit
--------------------

Every lane RAM holds an active and a shadow bank. The host writes the shadow
bank through the rule loader, and a commit flips the bank select of all
engines in one core cycle. Each header is searched in the bank that was
active in its issue cycle, so no header sees a mix of rules. After a flip,
lane writes into the new shadow bank, which was active until then, must wait
128/L + 2 core clock edges at the engine ports (18 in variant A, 34 in
variant B), so no running search reads a word that changes under it. The
host interface waits 64 core cycles. The lane write bus is registered once
before the lanes, so a write lands one core cycle after it leaves the
loader. A search reads the new active bank from the second edge after a
flip, so a write issued before the flip still lands before that read, and
the image trailer of four SPI bytes lies between the last lane write of an
image and its commit anyway. A simulation assertion in rule_engine.v
reports a lane write that meets a search read of its word.

The lane read-back used by the check after a core reset passes through a
registered chain of eight stages, engine 0 first, in which each pair of
lanes ORs its words into the chain. A read presents a lane and an address
and holds both. The word is valid 12 core cycles later and stays valid while
both are held, from 128/L + 8 cycles after engines_enable falls. The rule engine unit test
checks the guard and the read-back at these figures. A commit
does not touch the connection table, so no established connection is lost.
The default action bits are held per bank and flip with it.

The committed rule state is the bank select, the valid bit of each bank, the
default actions of both banks, the commit count and the CRC of the active
image. It is cleared only by configuration.
7 Clocks
========

7.1 Clock plan
--------------

One 25 MHz oscillator is the reference. No VCO between 400 and 800 MHz
divides to both 100 and 90 MHz, so two PLLs are used. The clocks are given in
the following table.

+----------+------------------+------------------------------+-------------------------------------+
| Clock    | Frequency        | Source                       | Use                                 |
+==========+==================+==============================+=====================================+
| ref      | 25 MHz           | oscillator, bank 2 PLL input | clock monitors, time base           |
+----------+------------------+------------------------------+-------------------------------------+
| tx       | 125 MHz          | PLL0 CLKOP                   | TX MACs, buffer read sides, egress  |
+----------+------------------+------------------------------+-------------------------------------+
| core     | 100 MHz          | PLL0 CLKOS                   | rule engines, host interface,       |
|          |                  |                              | counters, drop log                  |
+----------+------------------+------------------------------+-------------------------------------+
| state    | 90 MHz           | PLL1 CLKOP                   | state engine, SRAM controller       |
+----------+------------------+------------------------------+-------------------------------------+
| sram_clk | 90 MHz           | PLL1 CLKOS, phase shifted    | forwarded to both SRAMs through     |
|          |                  |                              | ODDRX1F                             |
+----------+------------------+------------------------------+-------------------------------------+
| rx0..rx7 | 125 MHz ±100 ppm | RGMII RXC pins               | MAC receive, parser, buffer write   |
|          |                  |                              | sides                               |
+----------+------------------+------------------------------+-------------------------------------+

The PLL settings are given in the following table. Both PLLs take their
feedback from CLKOP.

====  ========  =========  ======  =========  =======  =======  =========  =======
PLL   CLKI_DIV  CLKFB_DIV  PFD     CLKOP_DIV  VCO      CLKOP    CLKOS_DIV  CLKOS
====  ========  =========  ======  =========  =======  =======  =========  =======
PLL0  1         5          25 MHz  4          500 MHz  125 MHz  5          100 MHz
PLL1  5         18         5 MHz   5          450 MHz  90 MHz   5          90 MHz
====  ========  =========  ======  =========  =======  =======  =========  =======

The phase of sram_clk is set by CLKOS_CPHASE and CLKOS_FPHASE of PLL1 in
steps of 1/8 of a VCO period (278 ps). CLKOS lags CLKOP by 1 1/8 VCO periods
(CPHASE 5 against 4, FPHASE 1), 2.5 ns or 81°. Section 11.3 derives this
phase from the setup relations of the SRAM budget, and make pll-check
(scripts/flow_pll_check.py) checks the setting.

7.2 Clock crossings
-------------------

Every pair of clocks is asynchronous, tx and core included, although both
come from PLL0, because their nearest edges are 2 ns apart. Every crossing
uses a synchronizer or a gray-coded FIFO, as listed in the following table.

=====  =====  ===================  ========================================================
From   To     Crossing             Carries
=====  =====  ===================  ========================================================
rx_n   core   header FIFO n        header records
rx_n   tx     ingress buffer n     frame data and frame descriptors, gray pointers
core   state  request FIFO         lookup requests of all engines
state  core   result FIFO          verdicts
core   tx     verdict FIFO         verdicts, demultiplexed by port in tx
ref    state  pulse synchronizer   phase pulse (131,072 per second), millisecond pulse
ref    rx_n   reset synchronizer   clock monitor reset of port n
rx_n   ref    level synchronizer   divided RX clock toggle for the clock monitor
core   state  bus copy (bus_sync)  idle times, limiter settings, hash secret, scrub toggle
state  core   level synchronizer   scrubbing, registered in state
state  core   bus copy (bus_sync)  live entries, stash entries
core   each   pulse synchronizers  counter snapshot, host reset requests
rx_n   tx     pulse synchronizers  commits and reset discards of buffer n, into drop_reset
tx     rx_n   none (quasi-static)  snapshot clear into the rx_buffer_full counter
each   core   none (held static)   counter hold registers, read after the snapshot is done
ref    core   level synchronizers  RX clock good, port up
pins   core   level synchronizers  SPI SCK, CS_N and MOSI, MDIO in, PLL lock
=====  =====  ===================  ========================================================

The write side of a crossing FIFO sees room through a register. It compares
the write pointer after the current write with the synchronized read
pointer, so after a full FIFO frees space, or after its write-side reset
ends, the writer sees room one write cycle later. Depth and throughput are
unchanged, and no synchronizer output or reset reaches a writer's handshake
through logic.

A bus copy is taken by a request and acknowledge loop. The source holds a
copy of the bus and toggles a request, and the destination takes the copy
two cycles after it sees the request, so the copy is stable while it is
read and its bits need no synchronizer. A quasi-static value is written by
the host while the logic that reads it may be running. The scrub latches the
secret, and the idle times and limiter
settings are sampled each time they are used, so a value that changes in the
middle of a synchronizer is used at most once in a mixed form. The host
interface drives the counter hold registers only after the snapshot is done
(COUNTER_STATUS bit 0), 64 core cycles after the snapshot pulse. A counter
read fetched while a snapshot runs waits in the register map until then.
The rx_n hold registers of a port whose RX clock was stopped at a snapshot
are the exception, because that snapshot reaches them only when the clock
returns, after the snapshot is done (Interface Specification, section 9).

The state side of the configuration copy (config_crossing) takes the global
reset of the state domain, which follows configuration and the host reset
pin only. The copy therefore keeps following the configuration registers
through a state reset, and the scrub that the reset starts in its second
cycle latches the host's secret, while the limiter takes the host's
LIMIT_BURST in its first. After a global reset the configuration defaults
are reloaded, and the state reset outlasts the global one by the 1,024 ref
cycles of the lock hold (section 8.2), about 3,690 state cycles, during which
the loop delivers fresh copies every eight state cycles or so.

The rx_buffer_full counter of each ingress buffer samples the tx copy of the
snapshot clear. This level crosses from tx to rx_n without a synchronizer in
rx_n and is quasi-static, because the clear is set 8 core cycles before the
snapshot pulse.

Every synchronizer samples one flip-flop of its source domain, a pin or the
LOCK output of a PLL, and a pointer synchronizer samples its gray pointer
register, so no glitch of the logic in front of it can be taken as a level
or a pulse. The scrubbing level is therefore the OR of scrub_pending and
scrub_running registered one state cycle later, because the two swap in one
edge at a scrub start. make sources-a and make sources-b
(scripts/flow_crossings.py --sources) trace the d input of every sync_bit of
the elaborated RTL through the hierarchy and fail any other source.

The routed delay of a crossing is bounded by its kind. nextpnr-ecp5 0.11
ignores set_false_path and prints, for each ordered pair of clocks and for
the pins, the worst routed path of the pair only. scripts/flow_crossings.py
(make crossings-a, make crossings-b) reads these paths from a routed log,
classifies the endpoint of each by its RTL hierarchy and compares its delay
with the bound of its kind. The bounds are given in the following table, where
Ts and Td are the source and destination periods and Tcore is the core period.

==============  ====================================================  ================
Kind            Endpoint of the path                                  Bound
==============  ====================================================  ================
synchronizer    first stage of sync_bit                               Td
gray pointer    first stage of an async_fifo pointer synchronizer,    min(Ts, Td)
                straight from the gray pointer register
reset           LSR of a reset_sync stage                             Td
FIFO data       register fed from async_fifo storage                  2 Td
bus copy        bus_sync register fed from its held copy              2 Td
snapshot clear  counter register fed from a copy of the clear         8 Tcore - 4 Ts
late clear      counter register fed from a tx fanout copy of the     8 Tcore - 5 Ts
                clear
held static     counter read register fed from a hold register        63 Tcore - 6 Ts
pin output      pin buffer                                            none
==============  ====================================================  ================

An input that reaches a synchronizer or a reset synchronizer within one
destination period is sampled by the first or the second destination edge
after it changes, so the crossing takes at most one cycle more than its
stages, as the cycle counts of this section and of section 8 assume.
Metastability settles on the path from the first stage to the second, which
the period constraint of the destination clock covers. At the release of a
reset only the first stage can go metastable, because the later stages still
hold a one at their inputs. A pointer bit that arrives within one source
period lands before the next pointer value is launched, and each sample is
the old or the new gray value. The faster period of the pair is used, which
also holds the pointer latency to three destination cycles. FIFO data and the
bus_sync copy are launched at the same edge as the pointer or request that
releases them, and they are read no earlier than two destination edges after
the first stage has taken that pointer, which gives them two destination
periods. A synchronized copy of the snapshot clear settles within four of its
own periods, which leaves 8 Tcore - 4 Ts before the pulse samples it. The tx
copies of section 8.1 add one tx period, 8 Tcore - 5 Ts, for the counter of
each ingress buffer that samples them in its rx domain. A hold register is
loaded at most one core period and six periods of its own clock after the
snapshot pulse, the sixth being the fanout copy of the tx snapshot, and
COUNTER_STATUS bit 0 is set 64 core cycles after the pulse, which leaves
63 Tcore - 6 Ts for the read path. A path that
ends at a pin belongs to the I/O timing of its interface and is listed
without a bound.

The check fails a path over its bound, an endpoint that matches no kind,
logic between a gray pointer register and its synchronizer, an unknown clock
and a log section it cannot parse. A data path into the LSR pin of a register
is taken as a synchronous reset, because yosys maps synchronous resets onto
LSR as well and the log does not show the mode. Because nextpnr reports the
worst path of each pair only, each result bounds that path and not every
crossing of the pair. The other paths of the pair are no longer, so a worst
path under min(Ts, Td) keeps all paths of the pair within the smallest bound,
but the kinds of their endpoints are not checked.

The routed runs of both variants at 7196ffd (runs/pnr-release.md) give no
failure on any routed seed, and the worst path of each pair into a clock is
under min(Ts, Td). Each variant has 61 pairs, 58 into a clock and 3 pin
outputs. The pair of smallest margin of each kind, and the longest pin
path, are given in the following table for the committed seed of each
variant. The gray
pointer, FIFO data and snapshot clear kinds are the worst path of no pair
on these seeds. Every routed run of rounds 6 to 9 (RTL of 2bf0557, ac2046a
and 86fde59, runs/pnr-rtl-fixes.md and runs/pnr-reset-drops.md) passed the
same check with 61 pairs and no failure, and their margins were not copied
into the table.

============  =============  =====  =============  ==========  ==========  ===========
Kind          Run            Pairs  Pair           Delay (ns)  Bound (ns)  Margin (ns)
============  =============  =====  =============  ==========  ==========  ===========
synchronizer  A, 2, 7196ffd  20     core to rx7    5.27        8.00        2.73
reset         A, 2, 7196ffd  20     ref to rx6     5.54        8.00        2.46
bus copy      A, 2, 7196ffd  1      core to state  3.07        22.22       19.15
late clear    A, 2, 7196ffd  7      tx to rx1      3.46        40.00       36.54
held static   A, 2, 7196ffd  10     state to core  2.97        563.33      560.36
pin output    A, 2, 7196ffd  3      core to pins   9.98        none        none
synchronizer  B, 2, 7196ffd  20     pins to core   6.58        10.00       3.42
reset         B, 2, 7196ffd  20     ref to rx5     4.55        8.00        3.45
bus copy      B, 2, 7196ffd  1      core to state  2.81        22.22       19.41
late clear    B, 2, 7196ffd  7      tx to rx2      2.90        40.00       37.10
held static   B, 2, 7196ffd  10     state to core  3.18        563.33      560.15
pin output    B, 2, 7196ffd  3      core to pins   10.10       none        none
============  =============  =====  =============  ==========  ==========  ===========

8 Resets
========

8.1 Reset domains
-----------------

Each clock domain has its own synchronized reset, asserted asynchronously and
released synchronously. A crossing FIFO is flushed on both sides when either
side is reset, and each side holds its own reset until it has seen the reset
of the other side, so no port accepts a transfer while the logic behind it is
in reset. The sources and effects of each reset alone are given in the
following table.

+-------+--------------------------------------------+---------------------------------------------+
| Reset | Sources                                    | Effect                                      |
+=======+============================================+=============================================+
| rx_n  | RX clock lost, RESET bit n, host reset pin | The frame in reception is discarded. The    |
|       |                                            | write side of buffer n and header FIFO n    |
|       |                                            | are flushed. The read side finishes the     |
|       |                                            | frame it is sending, then discards the      |
|       |                                            | stored frames of port n and clears verdict  |
|       |                                            | store n. The sequence number of port n      |
|       |                                            | keeps counting. Good frames that end before |
|       |                                            | the write side runs again are discarded.    |
+-------+--------------------------------------------+---------------------------------------------+
| tx    | PLL0 unlock, RESET bit 8, host reset pin   | All TX outputs go idle at once. Every       |
|       |                                            | buffer read side, merge queue and verdict   |
|       |                                            | store is cleared and the verdict FIFO is    |
|       |                                            | flushed. The buffer write sides discard     |
|       |                                            | their stored frames, the frame in reception |
|       |                                            | and every frame that ends before they run   |
|       |                                            | again.                                      |
+-------+--------------------------------------------+---------------------------------------------+
| core  | PLL0 unlock, RESET bit 9, host reset pin   | Header, request, result and verdict FIFOs   |
|       |                                            | are flushed at their core sides. The rule   |
|       |                                            | engines stop, the load progress, shadow-    |
|       |                                            | complete flag, COMMIT_STATUS, IRQ_STATUS    |
|       |                                            | and the drop log are cleared, and the       |
|       |                                            | active bank is checked                      |
|       |                                            | against the active CRC before the engines   |
|       |                                            | restart. The committed rule state and the   |
|       |                                            | configuration registers are kept.           |
+-------+--------------------------------------------+---------------------------------------------+
| state | PLL1 unlock, RESET bit 10, host reset pin  | In-flight requests and the stash are        |
|       |                                            | abandoned, the request and result FIFOs are |
|       |                                            | flushed, the core answers every lookup      |
|       |                                            | still waiting with DROP (STATE_RESET), and  |
|       |                                            | the table is scrubbed (5.83 ms). The scrub  |
|       |                                            | latches the secret held in HASH_SECRET0 to  |
|       |                                            | HASH_SECRET3. The live entry count returns  |
|       |                                            | to 0, and the limiter starts full at        |
|       |                                            | LIMIT_BURST.                                |
+-------+--------------------------------------------+---------------------------------------------+
| ref   | configuration, host reset pin              | The clock monitors, the time base and the   |
|       |                                            | reset holds restart, and every other domain |
|       |                                            | is reset with it.                           |
+-------+--------------------------------------------+---------------------------------------------+

The tx, core and state resets and the tx snapshot and snapshot clear leave
their synchronizers into registered fanout copies (fanout_copies), one for
each unit that takes them. The tx copies serve the tx side of each ingress
buffer and each egress port apart, and the verdict FIFO, so the largest tx
net drives 360 loads instead of 3,601. Every consumer of a domain takes a
copy, so the reset and the snapshot still reach all of them in the same
cycle, one cycle after the synchronizer. Synthesis keeps the copies, which
opt_merge would otherwise fold back into one flip-flop (flow/synth.tcl).

Every good frame that a reset discards in a buffer counts once in drop_reset
of its ingress port, wherever the reset meets it. This covers a stored frame,
a frame whose descriptor the flush removes from the descriptor FIFO, a frame
in reception, a frame whose commit cycle meets the reset and a frame that
ends while the reset or the flush handshake after it holds the write side.
The write side flags a good frame end that closes no frame one rx cycle
later, and it and every commit reach the tx side through pulse synchronizers
that no reset clears. The tx side counts the committed descriptors that have
not reached the read side's table and adds them to drop_reset when the read
side leaves its running state. A frame cut at the MAC by an rx_n reset has
no status and counts nowhere, as in section 4.1.

A frame whose header or verdict is lost in a reset is dropped at the read side
of its buffer, either with reason NEWER_VERDICT when a later verdict of its
port arrives first or with reason LATE_VERDICT after 20 µs. A verdict issued
before a reset for a frame that the reset discarded is older than every frame
stored after the reset and is discarded. The tx reset is the only one that
can stop a frame in the middle of transmission, because the tx clock itself
is lost or restarted.

8.2 Reset sources and the host reset pin
----------------------------------------

A PLL that loses lock resets its domains at once and holds them until it has
been locked for 1,024 ref cycles (41 µs). The host reset pin (host_reset_n,
active low) resets every domain, ref included, and holds both PHYs in reset
for 10 ms, as configuration does. The 10 ms are 250,000 ref cycles
(PHY_RESET_CYCLES of clock_reset), the count that the clock_reset unit
test checks. The four-state run alone overrides the count from its
testbench to 1,250 cycles (50 µs), so that its Icarus simulation passes the
release early.

The RESET register resets any set of the rx_n, tx, core and state domains for
17 ref cycles each, the hold count of 16 and the cycle that loads it. The
times of a reset of the rx_n, tx or state domains are counted from the SCK
rise that samples the 32nd bit of its word, and those of a core reset from the
CS_N rise at the end of the SPI transaction. Either rise reaches the request
toggle within 6 core cycles, 3 for the pin synchronizer and one each for the
SPI port, the register map and the toggle. The toggle is seen in ref within 3
ref cycles. The hold of the domain is set 2 ref cycles later and ends 19 ref
cycles after the toggle is seen. The reset synchronizer asserts as soon as the
hold is set. The fanout copy of the tx, core or state reset takes it at the
first or second edge of its domain (section 7.2), and a flip-flop with a
synchronous reset one edge later. The release passes the reset synchronizer,
and the fanout copy where the domain has one, within 5 cycles of the domain.

The bounds, counted from the SCK rise or, for a core reset, from the CS_N
rise, are given in the following table. The state period is the longest of the
rx_n, tx and state domains, so its figures bound all three. The last column
has the clocks at −100 ppm.

================  ===============  ============================  ========  ==========
Event             Domains          Derivation                    Bound     −100 ppm
================  ===============  ============================  ========  ==========
reset takes hold  rx_n, tx, state  6 Tcore + 5 Tref + 3 Tstate   293.3 ns  293.4 ns
reset ends        rx_n, tx, state  6 Tcore + 22 Tref + 5 Tstate  995.6 ns  995.7 ns
reset ends        core             11 Tcore + 22 Tref            990.0 ns  990.1 ns
================  ===============  ============================  ========  ==========

A reset written to RESET therefore takes hold within 0.3 µs of its rise and
ends within 1 µs of it. A frame that starts on a TX line before a tx reset
takes hold is cut by it (interface specification, section 14.4). A second
request for the same domain during the hold starts the hold again, and a PLL
that is not locked or an RX port that is down holds its domains longer. The
testbench checks both bounds for every word written to RESET. In the reset
cases of both variants the domains were held 173.0 to 213.6 ns after the rise
and their resets ended 861.5 to 924.0 ns after it (runs/test-suite.md, section
18).

After a core reset ends, the SPI port starts a transaction only at a CS_N
falling edge, so a transaction cut by a reset is ignored to its end, and a
transaction whose CS_N falls after the end is served.

The committed rule state (bank select, bank valid bits, default actions of
both banks, commit count, active CRC, check-failed flag) and the hash secret
are cleared only by configuration. The configuration registers of the host
interface (idle times, limiter settings, secret, interrupt enables) are also
kept through a core reset, so a reset never changes the behaviour that the
host set up. The rule lane RAMs are not reset.

Counters are never cleared by a domain reset. They start at zero at
configuration and restart only through a snapshot with clear.

Every reset synchronizer starts asserted at configuration, so each domain is
in reset from its first clock edge. A flip-flop whose value at an edge in
reset reaches state that only configuration sets (the committed rule state,
the configuration registers and the counters) or a pin has a configuration
value equal to its reset value. The device configures every flip-flop to a
known value, and the RTL gives these flip-flops that value, so a simulation
from a random or unknown start state agrees with the device.
scripts/start_values.py walks back from that state and from every pin of the
elaborated RTL, evaluates the logic while the resets are asserted, and fails
a flip-flop without a configuration value that it reaches. The cases
top_start_state_1 to top_start_state_6 run from random start states.

A tx reset or an rx_n reset flushes the buffer and the verdict store after
the frame being sent. A tx reset cuts the frame on the wire, which is counted
as drop_reset, and TXC keeps running. The write side resumes through a
request and acknowledge handshake once the read side has finished that frame
and cleared the buffer. After a tx reset the read side has no frame to
finish, so the handshake takes only its synchronizer cycles after the reset
ends.

8.3 Check after a core reset
----------------------------

After a core reset the rule loader reads back the active bank of every lane
and computes its CRC over the image bytes it represents. When the CRC equals
the active CRC, the engines restart with the same rules. When it differs, the
valid bit of the active bank is cleared, every port falls back to its
configuration default with no rules, the bank select stays where it was, and
IRQ_STATUS bit 1 is set. The check rebuilds one image byte per core cycle
and reads the lane word of the next rule while the 24 bytes of the current
one are rebuilt, 25 core cycles a rule, so it takes about 64 µs in variant A
and 128 µs in variant B. Headers wait in their
FIFOs during the check, so frames are dropped for late verdicts or at
reception until it ends, and no frame passes without a verdict. A commit during the
check is refused with NACK BUSY, and a load may start during it, because it
writes only the shadow bank.

A failed check also sets a check-failed flag of the committed rule state,
read as STATUS bit 5, in the cycle in which the valid bit clears. The flag
is kept through core resets and cleared by configuration and by the next
flip. The commit count and the active CRC keep the values of the image that
failed, because the count orders the host's commits and a repeated commit
must still be refused. A core reset without a valid active bank runs no
check and leaves the flag as it is, so STATUS bit 5 tells the host that the
rules were lost in a check, where IRQ_STATUS bit 1 is an event that the
next core reset clears.

9 Failure behaviour
===================

The design fails closed. A reset, a lost receive clock or a lost encryptor
link never puts a frame from T on U, apart from the BYPASS classes of a
committed rule bank. No path in the design steers a frame to a port after a
failure. A frame reaches U from T only on a BYPASS verdict carrying the tag
of that frame, and verdicts come only from a committed bank or the
configuration defaults, which never bypass. During any reset the egress of
the affected ports is idle or discards frames. In variant B the protected
direction is from O to I: a frame reaches I from O only on a verdict of an
entry or of an ACCEPT rule of a committed bank carrying the tag of that
frame, and the configuration default of O is DROP toward I in the same way
as a missing entry.

The reference domain measures every RX clock. Each RX clock drives a
divider whose bit 4 changes every 16 RX cycles, and every change is seen in
the ref domain through a two-stage synchronizer. The thresholds are given in
the following table.

+-----------------+---------------------------------------+----------------------------------------+
| Condition       | Threshold                             | Action                                 |
+=================+=======================================+========================================+
| clock absent    | no change for 500 ref cycles (20 µs)  | port n put in reset and marked down    |
+-----------------+---------------------------------------+----------------------------------------+
| wrong frequency | outside 320 to 960 changes in a       | port n put in reset and marked down    |
|                 | window of 2,048 ref cycles (81.92     |                                        |
|                 | µs), 62.5 to 187.5 MHz                |                                        |
+-----------------+---------------------------------------+----------------------------------------+
| clock returned  | 25,000 ref cycles (1 ms) with neither | reset of port n released, port marked  |
|                 | fault                                 | up                                     |
+-----------------+---------------------------------------+----------------------------------------+

A port therefore recovers by itself 1.0 to 1.17 ms after its clock returns,
the 1 ms of good clock plus up to two frequency windows and the reset
release of a few RX cycles, well inside the 10 ms of the requirement. The
top-level case top_rx_clock_loss measured 1.05 to 1.11 ms from the return of
the clock to the first forwarded frame.
The frequency window rejects the 25 and 2.5 MHz clocks of a PHY linked at 100
or 10 Mb/s, so such a port stays down.

A lost encryptor link only stops the traffic through P or C. Frames for a
port that is down are discarded with reason EGRESS_DOWN and counted in
drop_reset of their ingress port (section 4.4). T frames
keep going to P and are discarded there, and never turn toward U.

10 Budgets
==========

10.1 Frame rate
---------------

A 64-byte frame with preamble, SFD and a 12-byte gap takes 84 bytes, so a
port carries at most 1,488,095 frames per second. A peer at +100 ppm sends
1,488,244, and the budgets below use that rate with every clock of the board
at −100 ppm.

10.2 Rule engines
-----------------

The cycles per header of each variant are derived in the following table.

=======  ================  ==================  =====================  ===========  =====
Variant  Ports per engine  Headers per second  Core cycles available  Cycles used  Load
=======  ================  ==================  =====================  ===========  =====
A        4                 5,952,976           16.80                  16           95.3%
B        2                 2,976,488           33.59                  32           95.3%
=======  ================  ==================  =====================  ===========  =====

The header FIFOs absorb runs of frames with gaps shorter than 12 bytes.

10.3 SRAM bank
--------------

The state engine receives only lookups. They come from T, U and P of each
link in variant A (8,929,464 per second at most) and from all eight ports in
variant B (11,905,952). That leaves 10.08 and 7.56 state cycles per lookup
at 89.991 MHz.

The bank is budgeted at the peak, short TCP connections at 64-byte line rate
on every port. Every lookup is then taken to change state and write its state
word. The words of such a lookup are those of the refresh class of the
placement model run stash16-short (4 s lifetime, section 5.12). At this load
the bank reads short groups of P (section 5.10). A lookup reads the 2 state
words of P. The 79.1% of lookups that hit in P read the key word of their hit
way, 0.791 words, and the 20.9% that read S read its four words, 0.836
words, which hold the key word of a hit in S. A lookup writes 1.152 words
including moves home, 4.779 words in all. A full group of P is read only
when no other work waits at its start, so its two further words take cycles
in which the bank would otherwise be idle, and work that arrives during them
waits at most two cycles. The budget therefore counts short groups of P. Opens are limited by the
new-connection limiter to LIMIT_RATE per millisecond. An open reads the
state words of P and S and writes at most 3 words, 7 words in all. The
migration costs 5.508 words per open on average, because its searches and
steps read whole buckets. The sweep reads 786,441 words and writes 39,173
per second. A write burst of at least four writes costs one idle cycle
(section 5.10). The budget of variant B with LIMIT_RATE = 128 is given in
the following table.

=============================  ===============  ==========  ================
Item                           Rate per second  Words each  Words per second
=============================  ===============  ==========  ================
lookups with a state write     11,777,952       4.779       56,287,000
opens                          128,000          7           896,000
migration                      128,000          5.508       705,000
sweep                          131,072          6.30        826,000
idle cycles after bursts       3,524,000        1           3,524,000
total bank cycles                                           62,238,000
=============================  ===============  ==========  ================

The idle cycles are counted at one per four of the 14,096,000 writes per
second. In the keyed 64-byte rate run of variant B on the RTL of ac2046a,
0.183 idle cycles per write held a wanted read (runs/rate-runs.md, section
15). Its bursts held 2.30 writes on average, because a burst also starts when
no read is wanted, and the idle cycle after such a burst costs nothing unless
a read becomes wanted in it. The requirements' efficiency of 70% leaves
62,994,000 of the raw bank of 89,991,000 cycles per second usable. The peak of
variant B takes 69.2% of the raw bank and 98.8% of the usable figure, so the
budget is met with a margin of 756,000 cycles per second, 0.064 words per
lookup. Variant A carries 8,801,464 lookups and 10,667,000 writes per second
at the same mix and needs 47,157,000 cycles, 52.4% of the raw bank and 74.9%
of the usable figure. Short groups of S would save 0.209 words per lookup,
2,461,000 cycles per second in variant B, but they add a key group to every
hit in S, and the youngest of the aligned hits in S of section 10.4 took 100.0
ns longer with them (runs/latency-bound.md). Read as four-word groups at every
start, a lookup would cost 5.987 words, variant B would need 76,977,000 cycles
(122.2% of the usable figure) and variant A 58,300,000 (92.5%). If every write
burst held one write, the idle cycles of variant B would rise to 14,096,000
and its total to 72,810,000, 115.6% of the usable figure, so the grouping of
writes is needed as well.

The in-flight table limits the request rate independently of the bank. A
slot is busy for the latency of its request and any wait for a holder or a
bank group. On an idle bank the peak mix keeps a slot busy for 29.9 cycles
on average (79.1% hits in P at 27 cycles, 20.9% in S at 41), so 16 slots
serve up to 48.1M lookups per second. The 16 slots cover 1.3 times the
lookup rate of variant B for a mean busy time of up to 93 cycles, three
times the idle-bank figure, which leaves the rest for waits on the bank at
the load above.

The budget also depends on a random secret. With the zero secret a peer can
choose keys whose entries all live in secondary buckets behind full primary
buckets, so every lookup reads 8 words.

10.4 Latency
------------

The latency from the last byte in to the first byte out on an idle egress
port is derived from the stage latencies as built. A frame is stored whole
before its header is released and is read at 4 bytes per tx cycle against
the 1 byte per cycle of the TX MAC, so the latency does not depend on the
frame length up to 2,000 bytes. The stages outside the state engine are
given in the following table for the youngest of eight headers whose last
bytes arrive together.

===============================================  ==============================  ======
Stage                                            Cycles                          ns
===============================================  ==============================  ======
last FCS nibble to header record written         6.5 rx                          52
header FIFO crossing                             1 rx + 4 core                   48
rule engine, last of the headers of one engine   77 core (75 in variant A)       770
verdict order unit, request intake               1 core                          10
request FIFO crossing                            1 core + 4 state                54
result FIFO crossing                             1 state + 4 core                51
verdict order unit                               6 core (section 4.2)            60
verdict sequencer                                1 core                          10
verdict FIFO crossing and port copy              1 core + 5 tx                   50
verdict to the first byte after the SFD          33 tx (section 4.4)             264
total outside the state engine                                                   1,369
===============================================  ==============================  ======

The header record is written into the header FIFO 52.0 ns after the last
FCS nibble at the pins in every frame of the simulation of
top_state_move_home_latency. The rule engine figure holds the merge wait of
section 6.3. The merge serves a waiting engine in every cycle, so the fourth
of four requests that reach the merge together leaves 3 cycles late in
variant B, and the second of two 1 cycle late in variant A. The last request
of an engine therefore leaves 32 + 42 + 3 = 77 core cycles after the first
header of its engine is taken in variant B and 3 × 16 + 26 + 1 = 75 in
variant A. The rule engine unit test shows the requests of aligned headers,
one on each engine, 42 to 45 core cycles after their headers in variant B
and 26 to 27 in variant A. The header record time was read from the nets of
the simulation with a monitor that is not part of the testbench. The
verdict order unit takes each request into a holding register before it
accepts it (verdict_order.v), and the verdict sequencer registers a verdict
that the verdict FIFO writes in the next cycle (verdict_sequencer.v). The
crossings are taken as a synchronizer of two stages with a register on each
side.

The state engine has 631 ns, 56 state cycles, left within the 2 µs limit.
A lookup that meets an idle bank takes the latency of section 5.10, 27
cycles with a hit in P and 41 with a hit in S, which gives sums of 1,669 ns
and 1,825 ns. When several lookups arrive together they share the bank, and a
lookup can also wait for a maintenance step that holds its bucket. The
state engine unit test measures the worst cases from the request becoming
readable to the result. The results of the run of runs/latency-bound.md are
given in the following table with the sum of the stages of variant B outside
the state engine.

==========================================================  ============  ==========
Case (state engine unit test)                               State cycles  Sum
==========================================================  ============  ==========
eight hits in S with a move home, variant B spacing         54            1,961 ns
six hits in S with a move home, variant A spacing           53            1,930 ns
a hit in S sent 0 to 30 cycles after a relocation step      56            1,983 ns
frames of a stashed connection during its migration         60            2,028 ns
==========================================================  ============  ==========

The six hits of variant A are summed with the stages of variant A. The
sums add worst figures of different requests and of different clock
phases, so they bound the latency from above but do not show that it can
reach them. In the case of eight hits in S the state engine figure is
counted from the release of the whole second wave, so it holds the merge
wait of the youngest request a second time, and the wave is released
28 state cycles after the first, against the 28.8 cycles of 32 core cycles.
In the migration case the worst state engine figure belongs to an earlier
frame than the one with the longest rule engine wait.

The burst of aligned hits in S is therefore followed as one request, from
clock edge to clock edge. Each crossing is taken with its routed delay at
the bound of section 7.2. A gray pointer then reaches the first
synchronizer stage at most min(Ts, Td) after its launch edge and is taken
by the next destination edge, and two more destination edges pass before
the data is used, the second stage and the register that takes it. The
intervals are given in the following table for the youngest lookup of the
burst.

==================================================  =================================  ========
Interval                                            Bound                              ns
==================================================  =================================  ========
last FCS nibble to header record written            6.5 rx                             52.0
header written to its engine taking it              Trx + 4 Tcore (async_fifo.v,       48.0
                                                    rule_engine.v)
engine start to result written                      unit test, variant B               1,393.9
                                                    (variant A)                        (1,377.2)
routed delay of the request pointer                 min(Tcore, Tstate)                 10.0
result written to the verdict order unit taking     4 Tcore                            40.0
result taken to verdict taken by the sequencer      6 Tcore (verdict order unit test)  60.0
verdict taken to verdict FIFO write                 1 Tcore                            10.0
verdict FIFO write to the port's copy               4 Ttx                              32.0
copy to the first byte after the SFD                33 Ttx (section 4.4)               264.0
total, variant B                                                                       1,909.9
total, variant A                                                                       1,893.2
==================================================  =================================  ========

The second interval is counted for the first header of the engine of the
youngest lookup, whose second header starts 128/L cycles after it. The
third interval is measured by the state engine unit test
(tests/unit/state_engine_latency/run.sh, which runs the case of frames
ending together at the rule engine spacing of the state engine testbench
alone). It releases each request in the state cycle in which it
becomes readable as built. Engine e takes its first header 0 or 1 core
cycles after the others, in every combination, and a request reaches the
merge 128/L + 7 cycles after its header. The merge is simulated as built,
the request FIFO is written 3 core cycles after the merge serves the
request, and the state engine can take the request at the third state edge
after the write, as the simulation of top_state_move_home_latency shows. The phase of core edge 0 after a
state edge is swept over the ten positions that give different release
cycles, steps of Tstate − Tcore = 1.111 ns. The test fails when any lookup
takes 1,484 ns or more from the start of its engine to its result, the
figure that leaves the other intervals 516 ns of the 2 µs.

The worst lookup of variant B is the second header of the engine served
last, with all engines starting together. It is written into the request
FIFO 78 core cycles after its engine start and takes 53 state cycles from
becoming readable. Its S group and those of the other lookups of its wave
are full groups, so no key group follows them (section 5.4). The worst
lookup of variant A is the fourth header of the engine served last, 52
state cycles from becoming readable. With every crossing at its routed
bound the burst meets the limit with 90.1 ns to spare in variant B. With
zero routed delay, as in simulation, the total is 1,873.9 ns in variant B
and 1,857.2 ns in variant A.

The sweep of the maintenance unit meets the burst as well. A phase pulse
sent 0 to 96 state cycles after the burst, at steps of 4, starts the sweep
of one empty bucket. The pulses are swept at the phase of the worst case
above and at one other. The search group waits while the lookups read, and
it goes ahead of them only after 96 cycles (section 5.10). It adds nothing
to the worst lookup of variant B. In variant A a search that takes the bank
in a gap just before a lookup becomes ready delays that lookup by one state
cycle, and the worst lookup takes 1,377.2 ns from the start of its engine
against 1,367.2 ns without the sweep. The intervals table holds the figures
with the sweep. The sweep reads one bucket every 7.63 µs, so a burst can
meet a search group at any time.

The 2 µs limit is therefore met by derivation in both variants. The
scenario is eight frames ending together on all eight ports, six in
variant A, every lookup hitting in its secondary bucket with a way of its
primary free, so that it moves home with four writes, and a sweep search
group meeting the burst. The youngest lookup then reaches its egress
1,909.9 ns after its last byte in variant B and 1,893.2 ns in variant A
with the routed crossing bounds, 90.1 ns and 106.8 ns inside the limit.
The derivation does not cover engine starts more than one core cycle apart,
a relocation, migration or sweep free step meeting a full burst, searches
of a migration job that have waited 96 cycles before the burst, or the zero
secret of section 10.3, with which a peer can make every lookup read 8
words and the bank saturate, so no latency bound holds.

At the peak mix the bank is 81% busy in variant B and the state engine
latency has a tail that no derivation bounds. It reached 81 state cycles in
the rate runs with the zero secret and 87 with a keyed secret
(runs/rate-runs.md, section 13). A lookup that takes 81 cycles and waits
more than about 21 core cycles in its rule engine and the merge, or 87
cycles and about 14 core cycles, with the crossing phases of the directed
cases, leaves its egress later than 2 µs.
The rate-run probes, 3.5% of the lookups, did not meet such a coincidence.
These figures come from the RTL of 081b9fd. On the RTL of ee1b753, which
reads every group of S whole, and on that of ac2046a the keyed run of
variant B took up to 86 cycles (runs/rate-runs.md, sections 14 and 15).
The top-level cases top_state_move_home_latency (eight or six aligned hits
in S with moves home), top_state_secondary_latency (the same without moves
home), top_state_step_latency (frames behind a sweep free step and a
relocation step), top_state_stash_migration and top_bypass_latency check
the limit at the pins, and the probe frames of the rate runs check it at the
peak mix. Section 10.7 gives the measured figures.

10.5 Buffers and FIFOs
----------------------

The buffer and FIFO depths as built are given in the following table. The
rates assume a peer at +100 ppm and the board clocks at −100 ppm.

=========================  ===========  ==============================================
Buffer                     Depth        Worst use
=========================  ===========  ==============================================
ingress buffer             2,048 words  2,008 words (see below)
bypass fill level          960 words    between the default stream and the buffer
ingress frame table        128 frames   128 frames of 64 bytes fill the buffer
descriptor crossing        4            one descriptor per frame end, drained each
                                        tx cycle
free-pointer crossing      4            one pointer per freed frame
verdict store, per port    16 verdicts  verdicts that overtake their descriptor
tx stream output           2 words      none, back-pressured
header FIFO                16 records   2 records at line rate, 16 for 10.7 µs of
                                        stall
request FIFO               16 requests  8 at once, full when the state engine falls
                                        behind (section 10.3)
result FIFO                16 results   8 at once, drained one per core cycle
verdict FIFO               16 verdicts  8 at once, drained one per tx cycle
drop log                   256 records  host-paced, lost records counted
=========================  ===========  ==============================================

The ingress buffer holds the frame in reception and the frames waiting for a
verdict or for their egress. The occupancy counts every word from the oldest
frame not yet freed to the frame in reception. A bypass frame can be dropped
at the fill level only while it holds the oldest position and is not being
read. In the worst case it waits behind an older default frame of 2,000
bytes that is leaving on P, so it cannot be dropped, and it starts on U as
soon as that frame is freed. It then holds the oldest position for two
2,000-byte transmissions, during which 2 × 505 words arrive, so the use
reaches 960 + 1,010 = 1,970 words. The ingress buffer design adds 38 words
for the frame in reception and the detection delay and gives 2,008 of 2,048
words, so no default frame is lost in this case. Without the fill level a
U port congested by C would fill the buffer of T and drop frames bound for
P. The fill-level traffic of the ingress buffer unit test
(tests/unit/ingress_buffer/run.sh) reached a peak of 1,082 words.

The fill level is below the 4,270 bytes, 1,068 words, that the default
stream alone can hold: the frame being sent, the 2,020 bytes that arrive
while it is sent and 250 bytes during a 2 µs verdict latency. A bypass frame
at the oldest position is therefore dropped while U is merely busy. A
2,000-byte bypass frame that waits for one 2,000-byte frame from C on U is
dropped when T receives at line rate. A verdict that is 20 µs late lets
2,500 bytes arrive, so during a state engine stall bypass frames are dropped
at the fill level before any default frame is lost. A verdict stall of 20 µs
together with a bypass transmission can still overflow the buffer and lose a
frame bound for P, which has not been excluded by this derivation.

A peer at +100 ppm sends 1,488,244 frames per second at 64 bytes, and a TX
MAC at −100 ppm with 12-byte gaps sends at most 1,487,946. The excess of 298
frames per second, 25,000 bytes per second, would fill an 8 KB buffer in
0.33 s. With the gap shortened to 11 bytes while a frame waits, the TX MAC
sends up to 1,505,873 frames per second, 1.18% more than the peer, so the
buffer drains. At a total offset of 200 ppm about one gap in 59.5 must be
shortened.

The header FIFO of a port fills when the rule engine stalls, which happens
when the request FIFO is full because the state engine falls behind, or
during the check after a core reset. At 16 records it takes 10.7 µs of line
rate, half the verdict timeout.

10.6 Logic and block RAM
------------------------

The sizes of the units are the customer's estimates and not targets. They
are given in the following table for variant A. The rule engine figure uses
five EBR per lane for the 180-bit lane word, which raises the customer's 64
EBR to 80.

========================================  =====  ======================  ================
Unit                                      Count  LUTs (estimate)         EBR (estimate)
========================================  =====  ======================  ================
RGMII MAC with FCS and counters           8      16,000                  8
header parser and checks                  8      8,000                   0
ingress frame buffer, 8 KB                8      3,600                   32
rule engines, 16 lanes with shadow banks  2      6,800                   80
connection-state engine with aging        1      6,000                   8
72-bit SRAM controller                    1      1,500                   2
egress merge queue                        4      3,200                   24
counters, drop log, limiter               1      2,500                   6
host register bus and rule loader         1      1,500                   2
total                                            49,100 of 83,640 (59%)  162 of 208 (78%)
========================================  =====  ======================  ================

Variant B regroups the same 16 lanes into four engines of four and uses the
RAM of the merge queues as per-segment egress buffers.

The units of the complete design give the sizes in the following table,
from a hierarchical synthesis by ``scripts/unit_resources.py A B`` at commit
6df7622. LUTs count a LUT4 once and a CCU2C carry cell twice. The production
netlist is flattened and optimized across unit borders, so its totals differ
slightly.

======================================  =====  ======  ======  =====  ======  ======  =====
Unit                                    Count  LUTs A  FF A    EBR A  LUTs B  FF B    EBR B
======================================  =====  ======  ======  =====  ======  ======  =====
rx_port                                 8      6,816   6,120   0      6,816   6,120   0
ingress_buffer                          8      12,170  9,092   40     12,139  9,088   40
egress_port                             8      2,628   2,188   0      2,616   2,184   0
rule_engines                            1      6,747   9,366   80     7,102   10,766  80
verdict_order                           1      1,432   643     4      1,432   643     4
state_engine                            1      17,532  11,011  0      17,494  11,011  0
sram_ctrl                               1      22      336     0      22      336     0
host_interface with the core read node  1      4,192   4,489   2      4,234   4,491   2
counter_read_node beside the ports      2      2,757   550     0      2,757   550     0
crossing FIFOs and synchronizers        63     507     1,123   0      507     1,123   0
clocks, resets, fanout copies, top      10     1,315   691     0      1,315   691     0
total                                          56,118  45,609  126    56,434  47,003  126
======================================  =====  ======  ======  =====  ======  ======  =====

LUT RAM adds 1,374 TRELLIS_DPR16X4 cells in variant A and 1,462 in variant B,
in the crossing FIFOs (370), the ingress buffers (544), the state engine
(276), the verdict order unit (96) and the rule engines (88 and 176). The
ingress buffers take 40 EBR in all against the estimate of 32. The state
engine takes 17,532 LUTs against the estimate of 6,000, mostly the
reservation, age and port-order matrices of its 16 slots, the stash compare
and the decision pipeline, and no EBR against the estimate of 8. The rule
engines hold the read-back chain of section 6.4 (1,368 LUTs and flip-flops)
and the registered match-field and write copies of each group of four lanes.
The host interface and the port read nodes take 6,949 LUTs in variant A
against the estimate of 1,500 for the host bus and rule loader, mostly the
32 verdict counters of the sequencer and the counter read chain, which
selects one of 152 held words of 32 bits in three nodes. Out of context at
commit 2c92226 (scripts/ooc_timing.sh, default seed), the verdict order unit
reaches 153.42 MHz against 133 MHz with 2,275 logic cells, 643 flip-flops and
4 EBR, against 138.45 MHz with 2,233 logic cells before the side-by-side
search of its round-robin.

10.7 Measured latency
---------------------

The latency from the last FCS nibble at the input pins to the first byte
after the SFD at the output pins was measured on the RTL of 081b9fd, which
the release runs of runs/pnr-release.md use, in the top-level cases of make
check on a clean clone of 23b2f72, and for probe frames to an idle egress
port in the rate runs with a keyed secret (runs/rate-runs.md, section 13).
The cases that follow a burst of hits in S and the step case were run again
on the RTL of 5e6efb0, with the request merge of section 6.3, the groups of
S read whole and the search wait of section 5.10 (runs/latency-bound.md).
Each case fails at 2 µs. The per-port verdict register of section 4.4 adds
one tx cycle, 8 ns, to each figure, and every case passes on its RTL
(runs/test-suite.md, section 17). The worst figures are given in the
following table.

===============================================  ==========  ==========  ==========  ==========
Case                                             A, 081b9fd  A, 5e6efb0  B, 081b9fd  B, 5e6efb0
===============================================  ==========  ==========  ==========  ==========
top_bypass_latency, single frames                1,055.5 ns  not run     1,202.9 ns  not run
top_state_stash_migration                        1,345.4 ns  not run     1,371.8 ns  not run
top_state_step_latency                           1,247.8 ns  1,247.8 ns  1,363.5 ns  1,363.5 ns
top_state_reset_stash                            1,222.6 ns  not run     1,398.3 ns  not run
top_state_stash_full                             1,262.8 ns  not run     1,391.4 ns  not run
top_state_secondary_latency, aligned hits in S   1,726.3 ns  1,726.8 ns  1,807.4 ns  1,809.6 ns
top_state_move_home_latency, with moves home     1,731.7 ns  1,725.6 ns  1,929.0 ns  1,831.5 ns
rate run probes, 64 bytes, peak mix              1,735.6 ns  not run     1,947.6 ns  not run
rate run probes, mixed sizes up to 2,000 bytes   1,629.7 ns  not run     1,688.9 ns  not run
===============================================  ==========  ==========  ==========  ==========

The rate runs of 081b9fd use a keyed secret, and the state engine of
variant B took up to 87 cycles in them against 81 with the zero secret. The
worst probe of variant B on the same RTL is 1,947.6 ns with the keyed secret
and 1,952.6 ns with the zero secret. The directed cases of 2dec85a gave the
figures of 081b9fd, and the worst probes of 2dec85a were 1,730.8 ns in
variant A and 1,943.9 ns in variant B (runs/rate-runs.md, section 12).

The directed cases were measured again in make check of a clean clone of
9aae2c7, whose RTL is that of the release runs at 7196ffd (runs/test-suite.md,
section 14). Every case gave the figure of the 5e6efb0 column where it was
run there and of the 081b9fd column otherwise, to 0.1 ns, in both
variants. The keyed rate runs of the release run of 1.0, on the RTL of
7196ffd, gave worst probes of 1,630.5 ns (A) and 1,891.4 ns (B) at 64
bytes and 1,509.8 ns and 1,727.9 ns with mixed sizes, the figures of
ee1b753 (runs/release-1.0.md). On the RTL of ac2046a, with the verdict
register of each port, they gave 1,661.9 ns (A) and 1,891.4 ns (B) at 64
bytes and 1,518.9 ns and 1,727.9 ns with mixed sizes (runs/rate-runs.md,
section 15).

Every directed case and every rate-run probe meets the limit of 2 µs in
both variants. The aligned hits in S with moves home take 1,831.5 ns in
variant B on the RTL of 5e6efb0, 168.5 ns inside the limit and 34.4 ns
under the derivation with zero routed delay of section 10.4, against
1,929.0 ns on the RTL of 081b9fd. The run meets neither the worst phase of
every crossing nor a sweep search group. The aligned hits in S without moves
home take 2.2 ns longer in variant B and 0.5 ns longer in variant A than
before, because their groups of S are read whole. At the peak mix of the rate runs
of 081b9fd the bank of variant B is 81.2% busy at 6.141 words per lookup.
With four-word groups (commit 4322908) it was 93.6% busy at 7.075 words per
lookup, and 22 of 4,146 probes took 2 µs or more, the worst 2,367.2 ns.

11 Pins and banks
=================

11.1 Bank plan
--------------

The board is fixed for both variants. One quad PHY is on the left side and
one on the right, both at 2.5 V, the SRAMs take the top side, and the host
management port comes in at 3.3 V in its own bank on the left. The bank plan
is given in the following table.

====  ============  =====  ==================================================  ====  ===
Bank  Position      VCCIO  Use                                                 Used  I/O
====  ============  =====  ==================================================  ====  ===
0     top left      2.5 V  SRAM data 31 to 0                                   32    32
1     top right     2.5 V  SRAM data 71 to 32                                  40    40
2     right upper   2.5 V  25 MHz reference, SRAM clocks, address and control  26    32
3     right lower   2.5 V  RGMII ports 4 to 7                                  48    48
4     bottom right  2.5 V  PHY management, PHY resets and interrupts           6     14
6     left lower    2.5 V  RGMII ports 0 to 3                                  48    48
7     left upper    3.3 V  SPI, host interrupt, host reset, status LEDs        10    32
8     bottom left   3.3 V  configuration only                                  0     13
all                                                                            210   259
====  ============  =====  ==================================================  ====  ===

The top side has 72 user I/O in banks 0 and 1, and the SRAM bank needs 97
signals: 72 data, 19 address, 2 clocks, CE#, WE#, ADV/LD# and OE#, with byte
writes, CKE# and ZZ strapped on the board. The package figure is external and
kept, so the 72 data signals take the top side and the other 25 SRAM signals
take bank 2, next to the top right corner. The design uses 210 of the 259
pins, against the customer's estimate of about 215. The complement input of
the reference clock pin in bank 2 is left unused.

Every RX clock uses a PCLKT or GR_PCLK input of its PHY's bank, and the
reference clock uses the PLL input of the upper right corner in bank 2.

11.2 Pin table
--------------

The pin table is generated from the pin constraints by scripts/lpf_to_rst.py
and is not edited by hand. Every output has drive 8 mA. RGMII and SRAM
outputs use the fast slew rate and the host, LED and management outputs the
slow one.

.. pin-table-begin

.. Generated by scripts/lpf_to_rst.py from the pin constraints; edit the
.. constraints generator, not this table.

The pins of the reference clock (ref, 25 MHz) are given in the following table.

=======  ====  ====  =========  ============  =====  ====  ====  =============
Signal   Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
=======  ====  ====  =========  ============  =====  ====  ====  =============
clk_ref  C25   2     input      LVCMOS25      -      -     -     URC_GPLL0T_IN
=======  ====  ====  =========  ============  =====  ====  ====  =============

The pins of the RGMII ports 0 to 3 (left PHY) are given in the following table.

===============  ====  ====  =========  ============  =====  ====  ====  =============
Signal           Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
===============  ====  ====  =========  ============  =====  ====  ====  =============
rgmii_rxc[0]     H3    6     input      LVCMOS25      -      -     -     PCLKT6_1
rgmii_rx_ctl[0]  J3    6     input      LVCMOS25      -      -     -     PCLKC6_1
rgmii_rxd[0]     H1    6     input      LVCMOS25      -      -     -     PCLKC6_0
rgmii_rxd[1]     J1    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[2]     L3    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[3]     L2    6     input      LVCMOS25      -      -     -     -
rgmii_txc[0]     M1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[0]  K1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[0]     L1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[1]     N1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[2]     N2    6     output     LVCMOS25      8 mA   fast  -     VREF1_6
rgmii_txd[3]     N3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[1]     H2    6     input      LVCMOS25      -      -     -     PCLKT6_0
rgmii_rx_ctl[1]  M3    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[4]     P4    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[5]     P5    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[6]     P6    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[7]     N4    6     input      LVCMOS25      -      -     -     -
rgmii_txc[1]     R4    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[1]  T5    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[4]     R6    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[5]     T4    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[6]     V4    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[7]     U5    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[2]     K2    6     input      LVCMOS25      -      -     -     GR_PCLK6_0
rgmii_rx_ctl[2]  U6    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[8]     U4    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[9]     W4    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[10]    V6    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[11]    W5    6     input      LVCMOS25      -      -     -     -
rgmii_txc[2]     W6    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[2]  T3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[8]     U3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[9]     R3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[10]    P3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[11]    P2    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[3]     K3    6     input      LVCMOS25      -      -     -     GR_PCLK6_1
rgmii_rx_ctl[3]  P1    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[12]    T2    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[13]    R1    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[14]    V1    6     input      LVCMOS25      -      -     -     -
rgmii_rxd[15]    U2    6     input      LVCMOS25      -      -     -     -
rgmii_txc[3]     U1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[3]  T1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[12]    V3    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[13]    W1    6     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[14]    W2    6     output     LVCMOS25      8 mA   fast  -     LLC_GPLL0T_IN
rgmii_txd[15]    W3    6     output     LVCMOS25      8 mA   fast  -     LLC_GPLL0C_IN
===============  ====  ====  =========  ============  =====  ====  ====  =============

The pins of the RGMII ports 4 to 7 (right PHY) are given in the following table.

===============  ====  ====  =========  ============  =====  ====  ====  =============
Signal           Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
===============  ====  ====  =========  ============  =====  ====  ====  =============
rgmii_rxc[4]     H24   3     input      LVCMOS25      -      -     -     PCLKT3_1
rgmii_rx_ctl[4]  J24   3     input      LVCMOS25      -      -     -     PCLKC3_1
rgmii_rxd[16]    H26   3     input      LVCMOS25      -      -     -     PCLKC3_0
rgmii_rxd[17]    J26   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[18]    L24   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[19]    L25   3     input      LVCMOS25      -      -     -     -
rgmii_txc[4]     M26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[4]  K26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[16]    L26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[17]    N26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[18]    N25   3     output     LVCMOS25      8 mA   fast  -     VREF1_3
rgmii_txd[19]    N24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[5]     H25   3     input      LVCMOS25      -      -     -     PCLKT3_0
rgmii_rx_ctl[5]  M24   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[20]    P23   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[21]    P22   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[22]    P21   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[23]    N23   3     input      LVCMOS25      -      -     -     -
rgmii_txc[5]     R23   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[5]  T22   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[20]    R21   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[21]    T23   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[22]    V23   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[23]    U22   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[6]     K25   3     input      LVCMOS25      -      -     -     GR_PCLK3_0
rgmii_rx_ctl[6]  U21   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[24]    U23   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[25]    W23   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[26]    V21   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[27]    W22   3     input      LVCMOS25      -      -     -     -
rgmii_txc[6]     W21   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[6]  T24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[24]    U24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[25]    R24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[26]    P24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[27]    P25   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_rxc[7]     K24   3     input      LVCMOS25      -      -     -     GR_PCLK3_1
rgmii_rx_ctl[7]  P26   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[28]    T25   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[29]    R26   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[30]    V26   3     input      LVCMOS25      -      -     -     -
rgmii_rxd[31]    U25   3     input      LVCMOS25      -      -     -     -
rgmii_txc[7]     U26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_tx_ctl[7]  T26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[28]    V24   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[29]    W26   3     output     LVCMOS25      8 mA   fast  -     -
rgmii_txd[30]    W25   3     output     LVCMOS25      8 mA   fast  -     LRC_GPLL0T_IN
rgmii_txd[31]    W24   3     output     LVCMOS25      8 mA   fast  -     LRC_GPLL0C_IN
===============  ====  ====  =========  ============  =====  ====  ====  =============

The pins of the SRAM data (state clock) are given in the following table.

===========  ====  ====  =========  ============  =====  ====  ====  =============
Signal       Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
===========  ====  ====  =========  ============  =====  ====  ====  =============
sram_dq[0]   A2    0     inout      LVCMOS25      8 mA   fast  -     ULC_GPLL1T_IN
sram_dq[1]   A3    0     inout      LVCMOS25      8 mA   fast  -     ULC_GPLL1C_IN
sram_dq[2]   B4    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[3]   A4    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[4]   D5    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[5]   C5    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[6]   E6    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[7]   D6    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[8]   C6    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[9]   B6    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[10]  A5    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[11]  A6    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[12]  A8    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[13]  A9    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[14]  B8    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[15]  C8    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[16]  E8    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[17]  D8    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[18]  D9    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[19]  C9    0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[20]  E10   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[21]  D10   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[22]  C10   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[23]  B10   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[24]  A10   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[25]  A11   0     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[26]  C11   0     inout      LVCMOS25      8 mA   fast  -     GR_PCLK0_1
sram_dq[27]  B11   0     inout      LVCMOS25      8 mA   fast  -     GR_PCLK0_0
sram_dq[28]  E11   0     inout      LVCMOS25      8 mA   fast  -     PCLKT0_1
sram_dq[29]  D11   0     inout      LVCMOS25      8 mA   fast  -     PCLKC0_1
sram_dq[30]  A12   0     inout      LVCMOS25      8 mA   fast  -     PCLKT0_0
sram_dq[31]  A13   0     inout      LVCMOS25      8 mA   fast  -     PCLKC0_0
sram_dq[32]  E13   1     inout      LVCMOS25      8 mA   fast  -     PCLKT1_1
sram_dq[33]  E14   1     inout      LVCMOS25      8 mA   fast  -     PCLKC1_1
sram_dq[34]  D13   1     inout      LVCMOS25      8 mA   fast  -     PCLKT1_0
sram_dq[35]  D14   1     inout      LVCMOS25      8 mA   fast  -     PCLKC1_0
sram_dq[36]  C13   1     inout      LVCMOS25      8 mA   fast  -     GR_PCLK1_0
sram_dq[37]  C14   1     inout      LVCMOS25      8 mA   fast  -     GR_PCLK1_1
sram_dq[38]  B13   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[39]  B14   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[40]  A14   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[41]  A15   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[42]  D16   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[43]  E16   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[44]  B16   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[45]  C16   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[46]  A16   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[47]  A17   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[48]  B17   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[49]  C17   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[50]  D17   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[51]  E17   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[52]  C18   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[53]  D18   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[54]  E19   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[55]  D19   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[56]  C19   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[57]  B19   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[58]  A18   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[59]  A19   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[60]  A21   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[61]  A22   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[62]  B21   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[63]  C21   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[64]  D21   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[65]  E21   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[66]  C22   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[67]  D22   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[68]  A23   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[69]  B23   1     inout      LVCMOS25      8 mA   fast  -     -
sram_dq[70]  A24   1     inout      LVCMOS25      8 mA   fast  -     URC_GPLL1T_IN
sram_dq[71]  A25   1     inout      LVCMOS25      8 mA   fast  -     URC_GPLL1C_IN
===========  ====  ====  =========  ============  =====  ====  ====  =============

The pins of the SRAM clocks, address and control (state clock) are given in the following table.

=============  ====  ====  =========  ============  =====  ====  ====  ============
Signal         Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
=============  ====  ====  =========  ============  =====  ====  ====  ============
sram_clk[0]    C23   2     output     LVCMOS25      8 mA   fast  -     -
sram_clk[1]    C24   2     output     LVCMOS25      8 mA   fast  -     -
sram_ce_n      D23   2     output     LVCMOS25      8 mA   fast  -     -
sram_we_n      D24   2     output     LVCMOS25      8 mA   fast  -     -
sram_adv_ld_n  B26   2     output     LVCMOS25      8 mA   fast  -     -
sram_oe_n      B24   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[0]      D25   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[1]      E26   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[2]      E24   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[3]      D26   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[4]      F25   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[5]      F26   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[6]      E23   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[7]      F24   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[8]      F22   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[9]      F23   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[10]     H22   2     output     LVCMOS25      8 mA   fast  -     VREF1_2
sram_a[11]     H21   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[12]     J21   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[13]     K21   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[14]     H23   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[15]     L22   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[16]     K22   2     output     LVCMOS25      8 mA   fast  -     GR_PCLK2_1
sram_a[17]     J23   2     output     LVCMOS25      8 mA   fast  -     -
sram_a[18]     M21   2     output     LVCMOS25      8 mA   fast  -     GR_PCLK2_0
=============  ====  ====  =========  ============  =====  ====  ====  ============

The pins of the host SPI, interrupt, reset and status (core clock) are given in the following table.

=============  ====  ====  =========  ============  =====  ====  ====  =============
Signal         Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
=============  ====  ====  =========  ============  =====  ====  ====  =============
spi_sck        C2    7     input      LVCMOS33      -      -     -     ULC_GPLL0T_IN
spi_cs_n       C1    7     input      LVCMOS33      -      -     up    ULC_GPLL0C_IN
spi_mosi       C4    7     input      LVCMOS33      -      -     -     -
spi_miso       C3    7     output     LVCMOS33      8 mA   slow  -     -
host_irq_n     D4    7     output     LVCMOS33      8 mA   slow  -     -
host_reset_n   D3    7     input      LVCMOS33      -      -     up    -
status_led[0]  B1    7     output     LVCMOS33      8 mA   slow  -     -
status_led[1]  B3    7     output     LVCMOS33      8 mA   slow  -     -
status_led[2]  D2    7     output     LVCMOS33      8 mA   slow  -     -
status_led[3]  E1    7     output     LVCMOS33      8 mA   slow  -     -
=============  ====  ====  =========  ============  =====  ====  ====  =============

The pins of the PHY management (core clock) are given in the following table.

==============  ====  ====  =========  ============  =====  ====  ====  ============
Signal          Ball  Bank  Direction  I/O standard  Drive  Slew  Pull  Pin function
==============  ====  ====  =========  ============  =====  ====  ====  ============
mdc             AA22  4     output     LVCMOS25      8 mA   slow  -     -
mdio            AA23  4     inout      LVCMOS25      8 mA   slow  up    -
phy_reset_n[0]  AB24  4     output     LVCMOS25      8 mA   slow  -     -
phy_reset_n[1]  AA24  4     output     LVCMOS25      8 mA   slow  -     -
phy_irq_n[0]    AB25  4     input      LVCMOS25      -      -     up    -
phy_irq_n[1]    AA25  4     input      LVCMOS25      -      -     up    -
==============  ====  ====  =========  ============  =====  ====  ====  ============

.. pin-table-end

11.3 Pin timing
---------------

Each external interface is budgeted at the device pins in this section. The
delays of the I/O cells are those of the ECP5 timing model of the Trellis
database for speed grade 8, which nextpnr uses (Trellis in the tables). The
external figures come from the Reduced Gigabit Media Independent Interface
(RGMII) specification, version 2.0, from IEEE 802.3 clause 22 or, where no
part has been chosen, from the part class, and every part-class and board
figure is assumed. Interface in the tables stands for the Interface
Specification and its section. The flow sets no input or output delay, and
nextpnr does not time the pins against an external clock, so no figure of this
section is checked by a timing run. The I/O cell figures are given in the
following table, from the fastest to the slowest corner of the model.

========  ==========================  ==============
Cell      Path                        Delay (ns)
========  ==========================  ==============
ODDRX1F   clock to output             0.739 to 0.743
TSREG     clock to tristate output    0.763
IDDRX1F   input setup before clock    0.305
IDDRX1F   input hold after clock      0.197
LVCMOS25  output to pad               1.736 to 1.766
LVCMOS25  output enable to pad        1.747 to 1.940
LVCMOS25  pad to input                0.826 to 0.876
LVCMOS33  output to pad               1.819 to 2.193
LVCMOS33  output enable to pad        2.113 to 2.542
LVCMOS33  pad to input                0.921 to 0.970
========  ==========================  ==============

An ODDRX1F output therefore reaches its pad 2.475 to 2.509 ns after the clock
edge at its cell, the tristate register of an LVCMOS25 pin enables or releases
its pad 2.510 to 2.703 ns after it, and an IDDRX1F input needs 1.181 ns of
setup and no hold at its pad (0.197 − 0.826 < 0). The model has no figure for the DELAYG cell or
the clock networks, gives setup and hold for the rising-edge register only,
and does not vary its pad delays with drive, slew rate or load. A fabric
flip-flop that samples an asynchronous pin is taken to need a window of 0.5 ns
(assumed). Fabric paths of the core clock to and from the pins are bounded by
the routed run of section 7.2, at most 10 ns from a pin to its synchronizer
and at most 9.71 ns from a register to a pin.

The requirements and the pin constraints leave the PHY mode open. The design
assumes that both PHYs run with their internal receive and transmit delays on
(RGMII-ID), as the Interface Specification states in section 3, and the host
or the board straps must set them so. RXD and RX_CTL then reach the pins with
the setup and hold of 1.0 ns given there around each RXC edge. Each data input
passes a DELAYG cell of DEL_VALUE 56 before its IDDRX1F, 1.4 ns at an assumed
25 ps a tap, and RXC reaches the IDDRX1F through its input buffer and the
primary clock network. D is the clock insertion delay from the RXC input
buffer to the IDDRX1F minus the delay of the DELAYG cell. The design takes D
as zero, but neither delay is in the Trellis model and nextpnr does not time
the path. The receive budget is given in the following table, where 0.050 ns
is the spread of the two input buffers.

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum (ns)                       | Margin (ns)        |
+==========================+================================+================================+====================+
| setup at the IDDRX1F     | TsetupR 1.0 ns (RGMII,         | 1.0 − 0.305 − 0.050 + D        | 0.645 + D          |
|                          | Interface 3, assumed), cells   |                                |                    |
|                          | (Trellis), D (no model)        |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold at the IDDRX1F      | TholdR 1.0 ns (RGMII,          | 1.0 − 0.197 − 0.050 − D        | 0.753 − D          |
|                          | Interface 3, assumed), cells   |                                |                    |
|                          | (Trellis), D (no model)        |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup with the PHY       | TskewT 0.5 ns (RGMII)          | −0.5 − 0.305 − 0.050 + D       | −0.855 at D = 0,   |
| receive delay off        |                                |                                | fails              |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold with the PHY        | TskewT 0.5 ns (RGMII)          | −0.5 − 0.197 − 0.050 − D       | −0.747 at D = 0,   |
| receive delay off        |                                |                                | fails              |
+--------------------------+--------------------------------+--------------------------------+--------------------+

The capture holds for D from −0.645 to +0.753 ns, that is for an insertion
delay of 0.755 to 2.153 ns at DEL_VALUE 56, or for DEL_VALUE 26 to 81 at an
insertion delay of 1.4 ns. The receive delay of the PHY must be on, because
with it off the data may change up to TskewT on either side of the sampling
edge. The insertion delay differs between ports. Ports 0, 1, 4 and 5 take RXC
on PCLKT pins, which have a dedicated path to the primary clock network, and
ports 2, 3, 6 and 7 take it on GR_PCLK pins, which reach the network through
general routing (section 11.2), yet one DEL_VALUE serves all eight ports.

TXC leaves an ODDRX1F with D0 = 1 and D1 = 0 beside the ODDRX1F cells of TXD
and TX_CTL, all on the tx clock. The tx clock is CLKOP of PLL0 at zero phase
(section 7.1), and no phase shift or delay cell is used, so TXC switches with
the data at every tx clock edge and the transmit delay of the PHY places its
sampling edge inside the data window. The skew of the data against TXC is
0.034 ns between the cells, 0.1 ns of clock network skew between the cells of
one port and 0.1 ns of board mismatch, both assumed, 0.234 ns in all. The PHY
is taken to need TsetupR and TholdR against its delayed clock. The transmit
budget is given in the following table.

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum (ns)                       | Margin (ns)        |
+==========================+================================+================================+====================+
| skew of the data against | TskewT 0.5 ns (RGMII), cells   | 0.5 − 0.234                    | 0.266              |
| TXC at the PHY           | (Trellis), clock and board 0.2 |                                |                    |
|                          | ns (assumed)                   |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup in the PHY,        | delay 1.5 ns minimum           | 1.5 − 0.234 − 1.0              | 0.266              |
| transmit delay on        | (Interface 3, assumed),        |                                |                    |
|                          | TsetupR 1.0 ns (RGMII,         |                                |                    |
|                          | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold in the PHY,         | TXC high or low 3.6 ns         | 3.6 − 2.0 − 0.234 − 1.0        | 0.366              |
| transmit delay on        | (Interface 3), delay 2.0 ns    |                                |                    |
|                          | maximum (Interface 3,          |                                |                    |
|                          | assumed), TholdR 1.0 ns        |                                |                    |
|                          | (RGMII, assumed)               |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup at the PHY,        | TsetupR 1.0 ns (RGMII)         | 0 − 0.234 − 1.0                | −1.234, fails      |
| transmit delay off       |                                |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+

The transmit delay of the PHY must therefore be on as well.

The SRAM figures are the part-class figures of the Interface Specification,
section 4.2, named tCO, tOH, tCLZ, tCHZ, tS and tH there (tKQ, tKQX, tKQLZ,
tKQHZ, tS and tH in some data sheets), together with its 0.5 ns of skew
between the state clock and sram_clk and its 0.5 ns of board flight each way,
all assumed. Address, control and write data leave ODDRX1F cells on the state
clock, both sram_clk outputs leave ODDRX1F cells on the clock that lags it by
φ (section 7.1), and read data is captured by IDDRX1F cells on the state
clock. The output enable of each data pin is the tristate register of its I/O
cell (section 5.13), which the packed netlist of variant A shows on all 72
data pins (make io-registers-a, runs/io-registers.md). Every SRAM pin
function is therefore registered in its I/O cell, and every delay of the
device in the budget is a cell figure. T is 11.111 ns, and the flight of the
matched clock and output traces cancels in the relations at the SRAM.
The SRAM budget at φ = 2.5 ns is given in the following table, in which every
row also uses the cell figures (Trellis) and the 0.5 ns of skew (Interface
4.2, assumed).

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum (ns)                       | Margin (ns)        |
+==========================+================================+================================+====================+
| setup of address and     | tS 1.5 ns (Interface 4.2,      | φ + 2.475 − 2.509 − 0.5 − tS   | 0.466              |
| control at the SRAM      | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold of address and      | tH 0.5 ns (Interface 4.2,      | T − φ + 2.475 − 2.509 − 0.5 −  | 7.577              |
| control at the SRAM      | assumed)                       | tH                             |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup of write data at   | tS 1.5 ns (Interface 4.2,      | φ + 2.475 − 2.703 − 0.5 − tS   | 0.272              |
| the SRAM                 | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold of write data at    | tH 0.5 ns (Interface 4.2,      | T − φ + 2.475 − 2.509 − 0.5 −  | 7.577              |
| the SRAM                 | assumed)                       | tH                             |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup of read data at    | tCO 3.2 ns, flight 0.5 ns each | T − φ − 2.509 − 0.5 − tCO −    | 0.221              |
| the IDDRX1F              | way (Interface 4.2, assumed)   | 0.5 − 1.181 − 0.5              |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold of read data at the | tOH 1.0 ns, flight 0.5 ns each | φ + 2.475 + 0.5 + tOH + 0.5 +  | 7.104              |
| IDDRX1F                  | way (Interface 4.2, assumed)   | 0.629 − 0.5                    |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| write in the cycle after | tCHZ 3.0 ns, flight 0.5 ns     | T + 2.510 − φ − 2.509 − 0.5 −  | 4.112              |
| a read                   | each way (Interface 4.2,       | tCHZ − 0.5 − 0.5               |                    |
|                          | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| read in the cycle after  | tCLZ 1.0 ns, flight 0.5 ns     | φ + 2.475 + 0.5 + tCLZ − T −   | −8.339, never      |
| a write                  | each way (Interface 4.2,       | 2.703 − 0.5 − 0.5              | issued             |
|                          | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| read after a write and   | as above                       | the same plus T                | 2.772              |
| one idle cycle           |                                |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+

Write data is valid at its pad once both the ODDRX1F output (2.509 ns) and
the tristate register (2.703 ns) have switched, so its setup takes the later
of the two. It holds until the next ODDRX1F output or the release of the pad,
at 2.475 and 2.510 ns after the next edge, so its hold is that of address and
control. The three setup relations bound φ. Address and control need φ above
2.034 ns, write data above 2.228 ns, and the read capture below 2.721 ns,
where its path sums to T. The PLL steps of 0.278 ns place 2.5 ns alone inside
the window of 2.228 to 2.721 ns. The step below, 2.222 ns, misses the setup of
write data by 0.006 ns, and the step above, 2.778 ns, the read capture by
0.057 ns. At 2.5 ns the smallest margin is 0.221 ns on the read capture, and
every row of the table is positive.

The ZBT protocol needs no idle cycle between a read and a write. The device
drives a data pin for the whole write data cycle, from 2.510 to 2.703 ns after
the state clock edge that starts it to the same delay after the next edge. A
write right after a read leaves 4.112 ns between the release of the bank,
tCHZ after its edge, and the first drive of the device. A read right after a
write would meet the device still driving when the bank leaves high impedance
tCLZ after the edge that samples the write data, so the state engine never
issues it and leaves one idle cycle after each write burst (section 5.13),
which keeps the two drivers 2.772 ns apart. The tristate register has no
pipeline stage, while the ODDRX1F passes its data on one edge after it
samples it, so the enable of a write data cycle is loaded one edge after its
data enters the ODDRX1F. This alignment, and the cycles in which read data is
captured, rest on the latencies of the behavioural ODDRX1F and IDDRX1F models
of the testbench, which have not been compared with the device.

The host SPI port is sampled by two-stage synchronizers in the core clock
(Tcore 10 ns). An SCK edge is taken at the first core edge after it reaches
its synchronizer or, after a metastable first stage, at the next one, at most
Tcore + 0.5 ns later, and MOSI is taken at the same core edge. Each input path
is at most 10 ns long, but nothing bounds the difference s between the paths
of SCK, CS_N and MOSI. MISO changes two core cycles after the SCK rise is
taken, through an output path of at most 9.71 ns. The SPI budget at the SCK
limit of 12.5 MHz is given in the following table, in which every row also
uses the 0.5 ns window (assumed).

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum (ns)                       | Margin (ns)        |
+==========================+================================+================================+====================+
| SCK high or low time     | 30 ns (Interface 5.2)          | 30 − (Tcore + 0.5)             | 19.5               |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| CS_N falling to the      | 30 ns (Interface 5.2), s 2 ns  | 30 − (2 Tcore + 0.5 + s)       | 7.5                |
| first SCK rise           | (assumed)                      |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| last SCK rise to CS_N    | 30 ns (Interface 5.2), s 2 ns  | 30 − (2 Tcore + 0.5 + s)       | 7.5                |
| rising                   | (assumed)                      |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| CS_N high time           | 30 ns (Interface 5.2)          | 30 − (Tcore + 0.5)             | 19.5               |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| MOSI setup to SCK rising | 15 ns (Interface 5.2), s 2 ns  | 15 − s − 0.5                   | 12.5               |
|                          | (assumed)                      |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| MOSI hold after SCK      | 15 ns (Interface 5.2), s 2 ns  | 15 − Tcore − 2 × 0.5 − s       | 2.0                |
| rising                   | (assumed)                      |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| SCK rising to MISO       | 20 ns (Interface 5.2), buffers | 2 Tcore + 0.921 + 1.819 − 20   | 2.74               |
| change, minimum          | (Trellis)                      |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| SCK rising to MISO       | 40 ns (Interface 5.2), routed  | 40 − (3 Tcore + 0.5 + 10 +     | −10.21 at the      |
| change, maximum          | bounds (section 7.2)           | 9.71)                          | bounds, fails      |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| MISO valid before the    | SCK period 80 ns (Interface    | 80 − (3 Tcore + 0.5 + 10 +     | 29.79 left to the  |
| next SCK rise            | 5.2)                           | 9.71)                          | host               |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| CS_N to MISO driven or   | 15 ns (Interface 5.2), buffers | 15 − 0.970 − 2.542 − routing   | 11.488 less the    |
| released                 | (Trellis), routing (not        |                                | routing            |
|                          | extracted)                     |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+

The hold of MOSI is positive only while the SCK path is at most 4 ns longer
than the MOSI path. The 40 ns maximum of MISO holds only while the SCK input
path and the MISO output path add up to no more than 9.5 ns, against the 19.71
ns that the routed bounds allow, and the host still has 29.79 ns of setup at
12.5 MHz.

MDC and mdio leave fabric registers of the core clock, not I/O cells. MDC
toggles every 20 core cycles, 2.5 MHz (Interface Specification, section 11),
mdio changes with the falling MDC edge, and read data is sampled through a
two-stage synchronizer two core cycles before the rising edge. The skew
between the mdc and mdio outputs is taken as the 9.71 ns of the longest pin
path. The MDIO budget is given in the following table.

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum (ns)                       | Margin (ns)        |
+==========================+================================+================================+====================+
| MDC period               | 400 ns minimum (clause 22),    | 40 Tcore × (1 − 100 ppm) − 400 | −0.04 at a fast    |
|                          | oscillator ±100 ppm (section   |                                | oscillator, fails  |
|                          | 10.5, assumed)                 |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| MDC high or low time     | 160 ns minimum (clause 22)     | 20 Tcore × (1 − 100 ppm) − 160 | 39.98              |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| mdio setup to MDC rising | 10 ns (clause 22), skew        | 20 Tcore − 9.71 − 10           | 180.29             |
|                          | (section 7.2)                  |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| mdio hold after MDC      | 10 ns (clause 22), skew        | 20 Tcore − 9.71 − 10           | 180.29             |
| rising                   | (section 7.2)                  |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| setup of read data       | valid 300 ns after MDC rising  | 40 Tcore − 300 − 2 Tcore −     | 59.79              |
|                          | (clause 22), paths (section    | 9.71 − 10 − 0.5                |                    |
|                          | 7.2)                           |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| hold of read data        | valid 0 ns after MDC rising    | 2 Tcore − 0.5                  | 19.5               |
|                          | (clause 22)                    |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| mdio released in the     | PHY drives after MDC rising    | 20 Tcore − 9.71                | 190.29             |
| turnaround before the    | (clause 22), skew (section     |                                |                    |
| PHY may drive            | 7.2)                           |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+

The MDC period has no margin. It equals the clause 22 minimum at the nominal
frequency and is 0.04 ns short of it when the oscillator runs 100 ppm fast.
mdio is released in the turnaround and between frames, and its level then
rests on a pull-up on the board (assumed), because the internal pull-up of the
pin is weak.

phy_reset_n and phy_irq_n are asynchronous. phy_reset_n is a register of the
ref domain, held low from the start of a ref reset until 250,001 ref cycles
after its release (section 8.2). A ref reset ends 19 ref cycles after
configuration, and within 5 ref cycles after the host reset pin rises. The
design accepts an MDIO command at any time after the release, so the wait of
the PHY after its reset is kept by the host. phy_irq_n passes a two-stage
synchronizer into the core clock, and its falling edge sets IRQ_STATUS bit 5
(Interface Specification, section 6.1). The budget of these pins is given in
the following table, with the ref period at 40 ns × (1 − 100 ppm), 39.996 ns.

+--------------------------+--------------------------------+--------------------------------+--------------------+
| Relation                 | Figure and source              | Sum                            | Margin             |
+==========================+================================+================================+====================+
| phy_reset_n low after    | 10 ms minimum (part class,     | 250,020 × 39.996 ns − 10 ms    | −0.2 µs at a fast  |
| configuration            | assumed)                       |                                | oscillator, fails  |
|                          |                                |                                | (0.8 µs nominal)   |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| phy_reset_n low after    | 10 ms minimum (part class,     | host pin low time + 250,003 ×  | host pin low time  |
| the host reset pin       | assumed)                       | 39.996 ns − 10 ms              | − 0.88 µs          |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| wait after the release   | not known, no PHY chosen       | kept by the host               | none in the design |
| before the first MDIO    |                                |                                |                    |
| frame                    |                                |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+
| phy_irq_n low time       | held until the PHY status is   | 25.6 µs − (Tcore + 0.5 ns)     | 25.59 µs           |
|                          | read over MDIO, one frame of   |                                |                    |
|                          | 25.6 µs (Interface 11,         |                                |                    |
|                          | assumed)                       |                                |                    |
+--------------------------+--------------------------------+--------------------------------+--------------------+

The reset pulse has no margin against a 10 ms part minimum. It is 0.2 µs short
after configuration when the oscillator runs 100 ppm fast, and after the host
reset pin it is short unless the host holds the pin low for 0.88 µs or more.

12 Floorplan
============

12.1 Shell regions
------------------

The shell regions are fixed rectangles shared by both variants, so the shell
netlist and its placement do not depend on the variant. They are defined
once, in flow/floorplan.py, which nextpnr runs as its pre-placement script
for either variant. The regions are given in the following table in tile
coordinates of the LFE5U-85F (x 0 to 126, y 0 to 95, inclusive bounds).

===========  ==========  ==========  ====================================================
Region       x           y           Instances bound to it
===========  ==========  ==========  ====================================================
ports_left   1 to 50     31 to 94    port[0] to port[3], egress[0] to egress[3],
                                     counter_node_left
ports_right  76 to 125   31 to 94    port[4] to port[7], egress[4] to egress[7],
                                     counter_node_right
sram_top     52 to 110   1 to 12     sram_ctrl
host_upper   1 to 50     1 to 29     host_interface
===========  ==========  ==========  ====================================================

Each port instance holds the RGMII receive path, the MAC, the parser, the
header FIFO and the ingress buffer of its port. The core takes the rest of
the device: the rule engines, the state engine, the verdict order unit and
sequencer, the drop log and the crossing FIFOs between them.

Only flip-flops, block RAMs and multipliers (TRELLIS_FF, DP16KD, MULT18X18D,
of which the shell uses no multiplier) are bound to the regions.
The LUTs, carry chains and LUT RAMs of a shell instance follow them by
wirelength, because the static placer did not finish its strict legalisation
within 20 minutes with every logic cell of the port regions bound. The
1,184 flip-flops of the output slots of the ingress streams, two 37-bit
words per stream, follow by wirelength as well. With them bound, the strict
legalisation of variant A stalled on three seeds of four at 081b9fd, and
the stalled seed 2 legalised with them unbound (runs/pnr-release.md,
section 2). Flip-flops fed by a carry chain or a LUT RAM (CCU2 or DPRAM
mode of the TRELLIS_COMB that drives their data input) follow by wirelength
too, because the packer puts them into the cluster of that chain or RAM
(section 12.3). The 170 flip-flops of the rule word of the rule loader of
host_interface follow by wirelength from eaf3c98 on. Bound to the host
region, they stalled the strict legalisation on three seeds of eight at
7196ffd (section 12.3). With the whole loader following (eea9c2c), every
seed placed, but the loader spread towards the lanes and its rule word
enable path of 15 to 17 LUT levels missed core_clk on two seeds of variant
B, so the rest of the loader stays bound. The 91 command register
flip-flops of sram_ctrl (issue_address and issue_data) follow by wirelength
from 04c3431 on, because bound they stalled the strict legalisation in the
same way (section 12.3). Before it
binds, the script checks that no region needs more than 60% of its sites of
a bound type. After placement it reports, for every shell instance, the share
of its bound and of its following cells inside the region, and fails a run in
which a region keeps less than 97% of its bound cells. The shares of the
release runs of both variants are given in runs/pnr-release.md, section 3.

The LFE5U-85F has its 208 block RAMs in four rows of 52, at y 22, 46, 70
and 82. The 80 RAMs of the 16 rule lanes need most of two rows. Placed
freely, they spread over both upper rows and the whole width of the device,
so the four lanes of one group (section 6.1), which share a registered copy
of the match fields and of the write bus, lay up to 110 columns apart, and
the lanes in row 46 drew their comparators into the port regions. In
variant B, whose four engines hold one group each, the script therefore
binds the RAMs of each engine to half of one upper row. These regions are
part of the core of variant B, not of the shell, and are given in the
following table.

=========  ==========  ====  ==============================================
Region     x           y     RAMs bound to it (sites)
=========  ==========  ====  ==============================================
lanes_0    1 to 64     22    engine 0, lanes 0 to 3 (28, 2 of them used by
                             the host log)
lanes_1    1 to 64     46    engine 1 (28, shared with ports_left)
lanes_2    66 to 125   22    engine 2 (24)
lanes_3    66 to 125   46    engine 3 (24, shared with ports_right)
=========  ==========  ====  ==============================================

The netlists of 2cf2446 were placed on seed 2 without and with these
regions and compared by scripts/flow_wire_demand.py, which spreads the half
perimeter of each net's bounding box evenly over the box and sums the nets
per tile. Variant A was placed with the same rule applied to its four
groups, and with the RAMs of the port regions held to the lower rows. The
results are given in the following table.

=================================  ===========  ===========  ===========  ===========
Figure                             A, free      A, bound     B, free      B, bound
=================================  ===========  ===========  ===========  ===========
hottest tile                       329          221          362          210
95th percentile of the tiles       158          143          173          147
x 56 to 103, y 40 to 47, per tile  156          111          205          114
placed wirelength                  553k         516k         579k         521k
=================================  ===========  ===========  ===========  ===========

With the lane regions, router1 of variant B left about half as many arcs
after the same time, and variant B routed and met every clock for the first
time since 081b9fd. Variant A routed faster too, but its state engine was
pushed away from the upper rows, and state_clk missed on two of three routed
seeds and met by 0.01 MHz on the third, against 100 MHz or more without
the regions. The rule is therefore applied to variant B only
(runs/pnr-release.md, section 2).

One region per side holds four ports and their egress ports. A band of 16
rows per port and egress was tried at 96cf25c. It let variant B route
faster, but it stalled two seeds of variant A in legalisation and missed
core_clk and tx_clk on the routed seeds, because the rule engines, the
verdict order unit and the egress of variant A, which sends the stream of
port p XOR 2, join ports of different bands (runs/pnr-release.md,
section 2).

The placement of variant A of 86fde59 with the floorplan of 04c3431 on the
committed seed is shown below as used bels per tile, with the regions
outlined.

.. image:: ../runs/img/pnr-a-04c3431-seed2.png
   :width: 60%

12.2 Place and route settings
-----------------------------

Both variants are placed and routed by nextpnr-ecp5 for the device of
section 1. The placer and its seed are fixed, so that a routed run can be
repeated and compared with its run record. The settings are given in the
following table.

=========  =========  =========================================================
Setting    Value      Use
=========  =========  =========================================================
placer     static     every run, with and without the shell regions
seed       2          committed seed, other seeds only in make pnr-seeds
router     router1    default, router2 on several threads for a congested run
threads    1          default, more only with router2
=========  =========  =========================================================

The committed seed is 2 from commit 2dec85a on. Seed 1 stalled in the strict
legalisation of the static placer with the shell regions in variant B of
2c92226 and 2dec85a, and routed slowest of variant B at efc8777, while seed 2
placed and routed in every netlist of both variants up to 2dec85a. At
96cf25c seed 2 meets every clock and hold in variant A, with seeds 1 and 3,
and variant B has no routed result at that commit (runs/pnr-release.md).
With the netlists of 7196ffd and the floorplan of eaf3c98, seed 2 meets
every clock and hold in variant A with seed 4, and in variant B with seeds
3 and 4, and every seed of both variants places (runs/pnr-release.md,
round 5). With the netlists of ac2046a, seed 2 meets every clock and hold
in both variants, and so does every other seed of both variants
(runs/pnr-rtl-fixes.md, round 7). With the netlists of 86fde59 and the
floorplan of 04c3431, seed 2 meets every clock and hold in both variants,
with seed 3 in variant A and every other seed in variant B, and every seed
of both variants places and routes (runs/pnr-reset-drops.md, round 9). With
the floorplan of 78e5e97 three of
eight seeds had stalled in the strict legalisation, whose cause is
described in section 12.3.

The placer, the seed, the router and the thread count are compared with
flow/pnr.sh and flow/flow.mk by scripts/flow_settings_check.py. The router
and the thread count are the defaults of ROUTER and THREADS of flow/pnr.sh,
which a congested run sets for that run only.

12.3 Strict legalisation
------------------------

The strict legalisation of the static placer takes the clusters first,
largest first, and then the single cells. For each it tries random sites
around the solver position within a radius that grows to the whole device.
A cluster position is refused when one of its sites holds a member of
another cluster or falls outside the region of a bound member, and the loop
has no limit. A cluster with a bound member therefore never finds a position
once no free run of sites of its shape is left in its region. Flip-flops fed
by a carry chain or a LUT RAM are packed into the cluster of that chain or
RAM, so they follow by wirelength. In the netlist of 6e2bee7, 1,080
flip-flops of the port regions and 1,052 of the host region are fed by
carry chains, and 1,086 of the port regions by LUT RAMs. With these
flip-flops unbound, the committed seed 2 of variant A, which had stalled,
legalised and finished its placement in 18.5 minutes.

A single cell takes only free sites while its search radius is within the
rip-up radius. That radius starts at 2 tiles and doubles only after as many
cells have left the queue as the design holds. Beyond it, every legal site
of the cell's type in its region is a candidate, occupied or not. The cell
takes the candidate with the shortest input wiring and returns the cell it
displaces to the queue. Bound flip-flops whose solver positions lie far
outside their region are all legalised beyond the rip-up radius. When they
share their control set and their input nets, they rank the same sites
first, displace each other, and the queue does not empty.

Seed 4 of variant A and seeds 1 and 3 of variant B of 7196ffd, with the
floorplan of 78e5e97, stalled in this way. Each had legalised its block RAMs
and stopped in the logic step, whose log line is "Strict legalising 72574
cells..." in variant B. The stalled placers were sampled every 20 s through
their Python interpreter, as scripts/flow_legalise_probe.sh does, which
reads the site of every bound flip-flop. Between two samples 26 to 59 of the
170 bound rule word flip-flops of host_interface.loader had changed site, 14
to 169 waited in the queue, and no other bound cell had moved. These
flip-flops share their clock and reset, take their data from the eight bits
of one byte and differ only in the enable of their field. The loader writes
the lanes and reads them back across the die, so the solver pulls its
registers towards the rule engines, and from eaf3c98 on the rule word
follows by wirelength (section 12.1). With it, all eight seeds of both
variants placed. The stall of seed 4 of variant B with the floorplan of
101358f was not traced.

Seed 3 of variant A at 2bf0557 and seed 1 of variant B at 86fde59 stalled in
the same step on the command registers of sram_ctrl. In the stalled placer
of variant B, 84 and 85 of them changed site between samples 20 s apart, 71
of issue_data and 13 of issue_address each time. They take the command of the state engine from the middle of the
die and share their clock and reset, so from 04c3431 on they follow by
wirelength as the rule word does. flow/pnr.sh ends a run as a failure after 30 minutes
without a new log line.

13 Limitations
==============

The following limitations are part of the specification:

- A fragmented datagram that matches a BYPASS rule sends its first fragment
  to U and its other fragments to P, so it is never delivered in clear.
- 802.1Q tagged frames are dropped in this version.
- ICMP error messages are not related to the connection that caused them.
- The link speed is 1 Gb/s only. The host must advertise only 1000BASE-T
  full duplex through MDIO.
- Frames longer than 2,000 bytes are dropped.
- A state reset clears the connection table.
- The latency limit of 2 µs is derived only for the cases of section 10.4.
  It is not shown for the tail of the state engine latency at the peak mix,
  nor for frames of a stashed connection during its migration, whose sum of
  worst stages exceeds 2 µs (section 10.4).
- The bank budget needs a random secret (section 10.3).
- An open refused because the table is full forwards its frame without an
  entry, so the replies of that connection are dropped.
- Counters 0 to 6 of a port whose RX clock is stopped at a snapshot take
  that snapshot when the clock returns, after COUNTER_STATUS bit 0 is set,
  or not at all after an even number of snapshots, because the rx_n domain
  has no clock to take it (Interface Specification, section 9).
