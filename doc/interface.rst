======================================
hogchoker-fw Interface Specification
======================================

1 Interfaces
============

The device connects to two quad RGMII PHYs, two pipelined ZBT SRAMs, a 25 MHz
oscillator, a host management port and the PHY management bus. The
interfaces are given in the following table. The ball, bank, I/O standard and
drive of every pin are given in the pin table of the specification.

+-----------------+----------------------------------------------+----------+----------------------+
| Interface       | Signals                                      | Level    | Clock                |
+=================+==============================================+==========+======================+
| RGMII, 8 ports  | RXC, RX_CTL, RXD[3:0], TXC, TX_CTL, TXD[3:0] | LVCMOS25 | RXC per port, tx     |
|                 | per port                                     |          |                      |
+-----------------+----------------------------------------------+----------+----------------------+
| SRAM bank       | sram_clk[1:0], sram_a[18:0], sram_dq[71:0],  | LVCMOS25 | state                |
|                 | sram_ce_n, sram_we_n, sram_adv_ld_n,         |          |                      |
|                 | sram_oe_n                                    |          |                      |
+-----------------+----------------------------------------------+----------+----------------------+
| reference clock | clk_ref                                      | LVCMOS25 | 25 MHz               |
+-----------------+----------------------------------------------+----------+----------------------+
| host SPI        | spi_sck, spi_cs_n, spi_mosi, spi_miso        | LVCMOS33 | SCK, sampled in core |
+-----------------+----------------------------------------------+----------+----------------------+
| host control    | host_irq_n, host_reset_n, status_led[3:0]    | LVCMOS33 | core                 |
+-----------------+----------------------------------------------+----------+----------------------+
| PHY management  | mdc, mdio, phy_reset_n[1:0], phy_irq_n[1:0]  | LVCMOS25 | core                 |
+-----------------+----------------------------------------------+----------+----------------------+

2 Pins
======

2.1 RGMII
---------

Port n uses the signals in the following table. The receive bus of port n is
rgmii_rxd[4n+3:4n] and the transmit bus rgmii_txd[4n+3:4n].

==================  =========  ==============================================================
Signal              Direction  Description
==================  =========  ==============================================================
rgmii_rxc[n]        input      receive clock from the PHY, 125 MHz ±100 ppm
rgmii_rx_ctl[n]     input      RX_DV on the rising edge, RX_DV XOR RX_ER on the falling edge
rgmii_rxd[4n+3:4n]  input      data bits 3:0 on the rising edge, bits 7:4 on the falling edge
rgmii_txc[n]        output     transmit clock, 125 MHz from the tx clock
rgmii_tx_ctl[n]     output     TX_EN on the rising edge, TX_EN XOR TX_ER on the falling edge
rgmii_txd[4n+3:4n]  output     data bits 3:0 on the rising edge, bits 7:4 on the falling edge
==================  =========  ==============================================================

TX_ER is never asserted. Ports 0 to 3 connect to the left PHY and ports 4 to
7 to the right PHY.

2.2 SRAM bank
-------------

Both SRAMs share the address and control signals. SRAM 0 holds data bits 35
to 0 and SRAM 1 bits 71 to 36. The signals are given in the following table.

=============  =============  ===================================================
Signal         Direction      Description
=============  =============  ===================================================
sram_clk[0]    output         clock of SRAM 0, 90 MHz
sram_clk[1]    output         clock of SRAM 1, 90 MHz
sram_a[18:0]   output         word address {bucket[16:0], slot, word}
sram_dq[71:0]  bidirectional  data
sram_ce_n      output         chip enable, active low
sram_we_n      output         write enable, active low
sram_adv_ld_n  output         load new address when low, burst advance never used
sram_oe_n      output         output enable, active low
=============  =============  ===================================================

The board straps the byte write enables low, CKE# low, ZZ low and the burst
mode pin to linear order, so every write writes all 72 bits and every rising
clock edge is a command edge.

2.3 Host and PHY management
---------------------------

The host and PHY management signals are given in the following table.

==============  =============  ==========================================================
Signal          Direction      Description
==============  =============  ==========================================================
spi_sck         input          SPI clock, up to 12.5 MHz, mode 0
spi_cs_n        input          SPI chip select, active low, pulled up
spi_mosi        input          SPI data from the host
spi_miso        output         SPI data to the host, driven only while spi_cs_n is low
host_irq_n      output         interrupt, active low, push-pull
host_reset_n    input          reset of every domain, ref included, active low, pulled up
status_led[0]   output         high while both PLLs are locked
status_led[1]   output         high while the rules come from a committed image
status_led[2]   output         high while every port is up
status_led[3]   output         heartbeat, toggles every 500 ms
mdc             output         management clock, 2.5 MHz, only during a frame
mdio            bidirectional  management data, pulled up
phy_reset_n[0]  output         reset of the left PHY, active low
phy_reset_n[1]  output         reset of the right PHY, active low
phy_irq_n[0]    input          interrupt of the left PHY, active low, pulled up
phy_irq_n[1]    input          interrupt of the right PHY, active low, pulled up
==============  =============  ==========================================================

The PHY resets are held low for 10 ms after configuration and after the host
reset pin rises, and no other reset drives them.

3 RGMII timing
==============

The PHYs run in RGMII mode with internal delays on both receive and transmit
(RGMII-ID). The receive timing at the device pins is given in the following
table. Figures marked assumed are PHY and board figures of the budget that
the board must meet.

======================================  =========  =========  =====================
Parameter                               Min        Max        Note
======================================  =========  =========  =====================
RXC period                              7.9992 ns  8.0008 ns  125 MHz ±100 ppm
RXC high and low time                   3.6 ns     4.4 ns     45% to 55%, assumed
RXD, RX_CTL setup to either RXC edge    1.0 ns                PHY delay on, assumed
RXD, RX_CTL hold after either RXC edge  1.0 ns                PHY delay on, assumed
======================================  =========  =========  =====================

The device captures RXD and RX_CTL with IDDRX1F cells clocked by RXC through
a PCLKT or GR_PCLK input, and delays the data with DELAYG cells by the clock
insertion delay so that the capture window is centred on the valid window.
The DELAYG value is set from the routed delays of the full-size runs.

The transmit timing at the device pins is given in the following table. The
device sends TXC edge-aligned with TXD and TX_CTL, all through ODDRX1F cells
of the tx clock, and the PHY adds its internal delay of 1.5 to 2.0 ns.

========================================  =========  =========  ==================
Parameter                                 Min        Max        Note
========================================  =========  =========  ==================
TXC period                                7.9992 ns  8.0008 ns  125 MHz ±100 ppm
TXC high and low time                     3.6 ns     4.4 ns
skew of TXD and TX_CTL against TXC edges  −0.5 ns    0.5 ns     at the device pins
========================================  =========  =========  ==================

A transmitted frame has a 7-byte preamble of 0x55, the SFD 0xD5, the frame
from the destination address through the FCS, and a gap of 12 bytes, or 11
bytes while another frame of the same egress waits. The device never sends a
frame shorter than 64 or longer than 2,000 bytes and never modifies a frame.

4 SRAM bank timing
==================

4.1 Commands
------------

Each rising edge of sram_clk takes one command. The command encoding is given
in the following table.

+---------+-----------+---------------+-----------+------------------------------------------------+
| Command | sram_ce_n | sram_adv_ld_n | sram_we_n | Data                                           |
+=========+===========+===============+===========+================================================+
| read    | 0         | 0             | 1         | driven by the SRAM, valid at the second rising |
|         |           |               |           | edge after the command                         |
+---------+-----------+---------------+-----------+------------------------------------------------+
| write   | 0         | 0             | 0         | driven by the device, sampled at the second    |
|         |           |               |           | rising edge after the command                  |
+---------+-----------+---------------+-----------+------------------------------------------------+
| idle    | 1         | 0             | 1         | none                                           |
+---------+-----------+---------------+-----------+------------------------------------------------+

A write may follow a read in the next cycle. A read never follows a write
in the next cycle, and the state engine leaves that cycle idle. sram_oe_n
and sram_adv_ld_n are held low during operation, because the SRAM turns its
outputs off for write cycles itself. During a scrub and after reset the
controller issues writes or idle cycles only.

4.2 Timing budget
-----------------

The device figures of the budget are those of a 2.5 V pipelined ZBT SRAM and
are assumed. They are given in the following table.

=================================  ======  ==========
Parameter                          Symbol  Value
=================================  ======  ==========
clock to output valid              tCO     3.2 ns max
output hold after clock            tOH     1.0 ns min
clock to output in low impedance   tCLZ    1.0 ns min
clock to output in high impedance  tCHZ    3.0 ns max
address, control and data setup    tS      1.5 ns min
address, control and data hold     tH      0.5 ns min
=================================  ======  ==========

The period T is 11.11 ns. Address, control and write data leave the output
registers of the device on the rising edge of the state clock, and sram_clk
leaves its ODDRX1F cell with the same delay, lagging by the PLL phase φ =
2.5 ns (81°). The output enable of the data pins is the tristate register of
their I/O cells on the state clock. The budget assumes 0.5 ns of skew between
clocks and outputs and 0.5 ns of board flight each way, with the clock traces
matched to address and data. The device's own output delays and input setup
come from its I/O cell figures. Specification section 11.3 gives every
relation with its margin at this phase, and every margin is positive there.
The relations that bound φ are given in the following table.

+------------------------------+-------------------------------+--------------------+
| Relation                     | Requirement                   | Range of φ         |
+==============================+===============================+====================+
| setup of address and control | the address is valid tS       | φ > 2.034 ns       |
| at the SRAM                  | before the SRAM edge          |                    |
+------------------------------+-------------------------------+--------------------+
| setup of write data at the   | the data is driven and valid  | φ > 2.228 ns       |
| SRAM                         | tS before the SRAM edge       |                    |
+------------------------------+-------------------------------+--------------------+
| read capture on the next     | read data is valid at the     | φ < 2.721 ns       |
| state edge                   | device's input setup          |                    |
+------------------------------+-------------------------------+--------------------+

Read data of a command at SRAM edge n is driven after edge n + 1 and captured
by the IDDRX1F cells on the first state clock edge after SRAM edge n + 1, so
a read delivers its data to the state engine at a fixed cycle after its
command (Specification, section 5.13). The data pins drive for the whole write
data cycle and release the bus after the next state edge, while the SRAM
starts to drive tCLZ after the SRAM edge that samples the write data, so a
read never follows a write in the next cycle. The state engine groups its
writes into bursts with one idle cycle after each burst. A write may follow a
read at once. The SRAM model of tests/sim/zbt_sram.v, used by the state
engine unit test and the top-level testbench, checks tCLZ and tCHZ against
this schedule, and the unit test shows it reporting contention when the idle
cycle is removed.

The figures of this section are assumptions. No SRAM part has been chosen,
and no routed run checks the pins against them. The SRAM model of the
testbench uses the setup and hold of the table above (tS 1.5 ns, tH 0.5 ns).
The top-level runs recorded bus contention in a write followed by a read
before the idle cycle was added (Design Review, R21).

5 Host SPI port
===============

5.1 Transactions
----------------

The host port is an SPI slave in mode 0 (SCK idle low, data sampled on the
rising edge), most significant bit first. All four pins are sampled by the
core clock through two-stage synchronizers. A transaction starts at a falling
edge of CS_N and ends at its rising edge. Its format is given in the
following table.

=========  ===============================  ==================================
Bytes      Write transaction (opcode 0x02)  Read transaction (opcode 0x03)
=========  ===============================  ==================================
0          opcode 0x02                      opcode 0x03
1, 2       register address, 16 bits        register address, 16 bits
3          first data word, bits 31 to 24   turnaround byte, ignored, MISO low
following  data words, 4 bytes each         data words on MISO, 4 bytes each
=========  ===============================  ==================================

The rules of a transaction are the following:

- The address increments after each word, except at LOAD_DATA (0x0011) and
  DROP_LOG_DATA (0x0031), where it stays.
- A write takes effect when the 32nd bit of its word has been sampled. A word
  cut short by CS_N rising is discarded.
- A read word is fetched 8 SCK bits before its first bit leaves. It counts
  as read, and its side effect (the pop of a drop log record) happens, once
  the host has clocked its first bit. A word fetched at the end of a burst
  whose first bit is never clocked is not taken.
- A transaction with any other opcode is ignored up to CS_N rising.
- A read of an address without a register returns 0, and a write to it or to
  a read-only register is ignored.
- MISO is driven while CS_N is low, and is low during the command, address
  and turnaround bytes.
- After a core reset ends, the port starts a transaction only at a CS_N
  falling edge, so a transaction cut by a core reset is ignored up to its
  CS_N rise. This holds for every source of the core reset, RESET bit 9, the
  host reset pin and a PLL0 unlock, and the words completed before the
  reset stay written. Section 8.2 of the specification gives when a reset
  written to RESET takes hold and ends.

5.2 Timing
----------

The timing requirements at the device pins are given in the following
table. They follow from sampling at 100 MHz through two-stage synchronizers.

=========================================  =====  =====
Parameter                                  Min    Max
=========================================  =====  =====
SCK period                                 80 ns
SCK high time, SCK low time                30 ns
CS_N falling to the first SCK rising edge  30 ns
last SCK rising edge to CS_N rising        30 ns
CS_N high time between transactions        30 ns
MOSI setup to SCK rising                   15 ns
MOSI hold after SCK rising                 15 ns
SCK rising to MISO change                  20 ns  40 ns
CS_N falling to MISO driven                       15 ns
CS_N rising to MISO released                      15 ns
=========================================  =====  =====

MISO changes 2 to 3 core cycles after each SCK rising edge, once the host
has sampled the previous bit. The maximum adds 10 ns of pad delay, which is
assumed. At 12.5 MHz the host therefore sees at least 40 ns of setup before
the next rising edge. The first bit of a read word appears after the last
rising edge of the turnaround byte or of the previous word. The I/O timing of
the SPI pins has not been checked by a timing run.

6 Registers
===========

6.1 Register map
----------------

Registers are 32 bits wide. Reset values are the values after configuration.
Access is RO (read only), WO (write only, reads return 0), RW (read and
write) or RW1C (read, and write 1 to clear). Bits not listed read as 0 and
are ignored on write. The register map is given in the following table.

+------------------+-----------------+--------+------------+-------+-------------------------------+
| Address          | Name            | Access | Reset      | Bits  | Field                         |
+==================+=================+========+============+=======+===============================+
| 0x0000           | ID              | RO     | 0x48434657 | 31:0  | 'HCFW'                        |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0001           | VERSION         | RO     | see field  | 7:0   | variant, 0x0A or 0x0B         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 15:8  | image format, 0x01            |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 31:16 | design revision               |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0002           | STATUS          | RO     | -          | 0     | PLL0 locked                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 1     | PLL1 locked                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 2     | scrub running                 |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 3     | active bank valid             |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 4     | rules from a committed image  |
|                  |                 |        |            |       | and engines running (0:       |
|                  |                 |        |            |       | configuration defaults or     |
|                  |                 |        |            |       | check running)                |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 5     | active bank failed its check  |
|                  |                 |        |            |       | after a core reset, until the |
|                  |                 |        |            |       | next ACK (section 8.3)        |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 15:8  | RX clock good, bit 8 + n for  |
|                  |                 |        |            |       | port n                        |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 23:16 | port up, bit 16 + n for port  |
|                  |                 |        |            |       | n                             |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 24    | interrupt of the left PHY     |
|                  |                 |        |            |       | (ports 0 to 3) asserted,      |
|                  |                 |        |            |       | phy_irq_n[0] low              |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 25    | interrupt of the right PHY    |
|                  |                 |        |            |       | (ports 4 to 7) asserted,      |
|                  |                 |        |            |       | phy_irq_n[1] low              |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0003           | RESET           | WO     | -          | 7:0   | 1 resets rx_n of port n       |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 8     | 1 resets tx                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 9     | 1 resets core, when CS_N      |
|                  |                 |        |            |       | rises                         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 10    | 1 resets state                |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0004           | IRQ_STATUS      | RW1C   | 0          | 0     | commit answered (ACK or NACK) |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 1     | active bank failed its check  |
|                  |                 |        |            |       | after a core reset            |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 2     | a port up bit changed         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 3     | drop log not empty, a level   |
|                  |                 |        |            |       | that writes do not clear      |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 4     | scrub ended                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 5     | phy_irq_n[0] or phy_irq_n[1]  |
|                  |                 |        |            |       | fell                          |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0005           | IRQ_ENABLE      | RW     | 0          | 5:0   | enables of the IRQ_STATUS     |
|                  |                 |        |            |       | bits                          |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0010           | LOAD_CONTROL    | WO     | -          | 0     | 1 starts a load: image        |
|                  |                 |        |            |       | pointer, CRC and shadow-      |
|                  |                 |        |            |       | complete flag cleared         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0011           | LOAD_DATA       | WO     | -          | 31:0  | next four image bytes, first  |
|                  |                 |        |            |       | byte in 31:24                 |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0012           | LOAD_STATUS     | RO     | 0          | 15:0  | image bytes received since    |
|                  |                 |        |            |       | the load start                |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 16    | image length reached          |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 17    | CRC of the received image     |
|                  |                 |        |            |       | correct                       |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 18    | every word of the shadow bank |
|                  |                 |        |            |       | written since the last flip   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0013           | COMMIT          | WO     | -          | 15:0  | expected commit count, starts |
|                  |                 |        |            |       | a commit                      |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0014           | COMMIT_STATUS   | RO     | 0          | 1:0   | 0 idle, 1 busy, 2 ACK, 3 NACK |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 7:4   | NACK code                     |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 31:16 | commit count after the commit |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0015           | ACTIVE_CRC      | RO     | 0          | 31:0  | CRC trailer of the active     |
|                  |                 |        |            |       | image                         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0020           | IDLE_TCP        | RW     | 3600       | 14:0  | idle time of ESTABLISHED,     |
|                  |                 |        |            |       | FIN_IN and FIN_OUT, s         |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0021           | IDLE_EMBRYONIC  | RW     | 30         | 14:0  | idle time of SYN_SENT, s      |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0022           | IDLE_OTHER      | RW     | 60         | 14:0  | idle time of UDP and ICMP     |
|                  |                 |        |            |       | entries, s                    |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0023           | LINGER          | RW     | 2          | 14:0  | idle time of CLOSING, s       |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0024           | LIMIT_RATE      | RW     | 0          | 15:0  | limiter tokens per ms, 0      |
|                  |                 |        |            |       | disables the limiter          |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0025           | LIMIT_BURST     | RW     | 64         | 15:0  | limiter bucket size           |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0026           | HASH_SECRET0    | RW     | 0          | 31:0  | secret bits 31:0              |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0027           | HASH_SECRET1    | RW     | 0          | 31:0  | secret bits 63:32             |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0028           | HASH_SECRET2    | RW     | 0          | 31:0  | secret bits 95:64             |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0029           | HASH_SECRET3    | RW     | 0          | 31:0  | secret bits 127:96            |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x002A           | SCRUB           | WO     | -          | 0     | 1 latches the secret and      |
|                  |                 |        |            |       | scrubs the table              |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x002B           | TABLE_STATUS    | RO     | 0          | 17:0  | live entries, table and stash |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 24:20 | stash entries now             |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0030           | DROP_LOG_STATUS | RO     | 0          | 8:0   | records waiting, 0 to 256     |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 31:16 | records lost because the log  |
|                  |                 |        |            |       | was full                      |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0031           | DROP_LOG_DATA   | RO     | -          | 31:0  | next word of the oldest       |
|                  |                 |        |            |       | record, the fourth read pops  |
|                  |                 |        |            |       | it, 0 when the log is empty   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0040           | COUNTER_CONTROL | WO     | -          | 0     | 1 takes a snapshot            |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 1     | clear the live counters at    |
|                  |                 |        |            |       | the snapshot                  |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0041           | COUNTER_STATUS  | RO     | 0          | 0     | snapshot done, every held     |
|                  |                 |        |            |       | counter readable, 73 core     |
|                  |                 |        |            |       | cycles after the write        |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0100 + 16p + i | PORT_COUNTER    | RO     | 0          | 31:0  | held counter i of port p      |
|                  |                 |        |            |       | (section 9)                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0180 + i       | GLOBAL_COUNTER  | RO     | 0          | 31:0  | held global counter i         |
|                  |                 |        |            |       | (section 9)                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0190 + 2p      | LATE_COUNTER    | RO     | 0          | 31:0  | held count of LATE_VERDICT    |
|                  |                 |        |            |       | drops of port p               |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0191 + 2p      | NEWER_COUNTER   | RO     | 0          | 31:0  | held count of NEWER_VERDICT   |
|                  |                 |        |            |       | drops of port p               |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0200           | MDIO_COMMAND    | WO     | -          | 31:30 | operation, 01 write, 10 read  |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 29:25 | PHY address                   |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 24:20 | register address              |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 15:0  | write data                    |
+------------------+-----------------+--------+------------+-------+-------------------------------+
| 0x0201           | MDIO_STATUS     | RO     | 0          | 31    | busy                          |
+------------------+-----------------+--------+------------+-------+-------------------------------+
|                  |                 |        |            | 15:0  | read data of the last read    |
+------------------+-----------------+--------+------------+-------+-------------------------------+

A write to IDLE_TCP, IDLE_EMBRYONIC, IDLE_OTHER or LINGER whose 32-bit value
exceeds 16,383 stores 16,383, so a write with any of bits 31 to 15 set stores
16,383 although those bits read as 0. The configuration registers (0x0005,
0x0020 to 0x0029) keep their values through a core reset and through the host
reset pin. The state domain takes a copy of them that follows every write
within about eight state cycles. The idle times and limiter settings are used
from that copy as they change, while the secret takes effect only at the start
of the next scrub, which latches the copy of that moment. The scrub starts
after the SCRUB write once the requests in flight have drained, so the host
writes the four secret words before SCRUB and writes none of them until STATUS
bit 2 is clear again. A state reset keeps the copy, so the scrub that the
reset starts latches the secret held in HASH_SECRET0 to HASH_SECRET3 and the
limiter starts full at LIMIT_BURST (section 14.4). Configuration and the host
reset pin reload the copy with the defaults of the table above, and the state
domain stays in reset until fresh copies have arrived.
host_irq_n is low while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

A core reset clears IRQ_STATUS bits 0, 1, 2, 4 and 5, COMMIT_STATUS bits 7
to 0, LOAD_STATUS, COUNTER_STATUS and the drop log with DROP_LOG_STATUS. It
keeps the committed rule state (commit count, ACTIVE_CRC, STATUS bits 3 and
5), the configuration registers, IRQ_ENABLE and every counter. Only
configuration clears the configuration registers and IRQ_ENABLE.

The PHY interrupt pins pass a two-stage synchronizer into the core clock.
IRQ_STATUS bit 5 is set when either pin is seen falling, and a pin that is
already low when a core reset ends counts as falling. Reads of 0x0100 to
0x01FF pass through the counter read chain and return 0 where no counter is
held. A word of the chain reaches the read data register 12 core cycles
after the SPI port fetches it, and the port fetches each word 8 SCK cycles
(64 core cycles at 12.5 MHz) before its first bit is shifted out. A counter
word fetched while a snapshot runs enters the chain only when the snapshot
is done (section 9). The two fields of TABLE_STATUS cross from the state
domain through separate copies, so one read can show them a few state cycles
apart.

7 Rule image
============

7.1 Layout
----------

The host loads one fixed-length image per commit. Multi-byte fields are big
endian. The image is 6,164 bytes in variant A (16 + 2 x 128 x 24 + 4) and
12,308 bytes in variant B (16 + 4 x 128 x 24 + 4). Both are whole numbers of
32-bit words. The header is given in the following table.

=====  ================================================================
Bytes  Field
=====  ================================================================
0, 1   magic 0x48 0x46 ('HF')
2      format version 0x01
3      variant, 0x0A or 0x0B
4, 5   total length in bytes including the CRC, 6,164 or 12,308
6      rules per list, 128
7      number of lists, 2 in variant A and 4 in variant B
8      default action of each port, bit p for port p, 1 FORWARD, 0 DROP
9-15   reserved, 0
=====  ================================================================

The header is followed by the rule lists, list k for link k (variant A) or
segment k (variant B), each with rules 0 to 127 in priority order, 24 bytes
per rule. The rule bytes are given in the following table.

+--------+-----------------------------------------------------------------------------------------+
| Bytes  | Field                                                                                   |
+========+=========================================================================================+
| 0      | flags: bit 0 valid, 1 match IPv4, 2 match ARP, 3 protocol_any, 4 vlan_any, 6:5 action,  |
|        | 7 reserved 0                                                                            |
+--------+-----------------------------------------------------------------------------------------+
| 1      | port mask, bits 3:0 by role (A: T, U, P, C; B: I, O in bits 1:0, bits 3:2 ignored),     |
|        | bits 7:4 reserved 0                                                                     |
+--------+-----------------------------------------------------------------------------------------+
| 2      | protocol                                                                                |
+--------+-----------------------------------------------------------------------------------------+
| 3      | source prefix length, 0 to 32                                                           |
+--------+-----------------------------------------------------------------------------------------+
| 4      | destination prefix length, 0 to 32                                                      |
+--------+-----------------------------------------------------------------------------------------+
| 5, 6   | VLAN ID, bits 15:12 reserved 0                                                          |
+--------+-----------------------------------------------------------------------------------------+
| 7-10   | source address                                                                          |
+--------+-----------------------------------------------------------------------------------------+
| 11-14  | destination address                                                                     |
+--------+-----------------------------------------------------------------------------------------+
| 15, 16 | source port low                                                                         |
+--------+-----------------------------------------------------------------------------------------+
| 17, 18 | source port high                                                                        |
+--------+-----------------------------------------------------------------------------------------+
| 19, 20 | destination port low                                                                    |
+--------+-----------------------------------------------------------------------------------------+
| 21, 22 | destination port high                                                                   |
+--------+-----------------------------------------------------------------------------------------+
| 23     | reserved, 0                                                                             |
+--------+-----------------------------------------------------------------------------------------+

The action codes are 0 DROP, 1 FORWARD, 2 BYPASS and 3 ACCEPT. A valid rule
must have vlan_any set in this version. The image ends with a CRC-32 of every
preceding byte, most significant byte first. The CRC is that of IEEE 802.3:
polynomial 0x04C11DB7, reflected input and output, initial value 0xFFFFFFFF
and final XOR 0xFFFFFFFF (the CRC of the ASCII string "123456789" is
0xCBF43926).

7.2 Lane words
--------------

Rule r of list k is written into lane kL + (r mod L), word r / L of the shadow
bank, with L = 8 in variant A and 4 in variant B. The lane word is given in
the following table.

==============  =========================  ====================
Lane word bits  Field                      Image source
==============  =========================  ====================
0               valid                      flags bit 0
4:1             port mask                  byte 1 bits 3:0
5               match IPv4                 flags bit 1
6               match ARP                  flags bit 2
7               protocol_any               flags bit 3
15:8            protocol                   byte 2
47:16           source address             bytes 7-10
53:48           source prefix length       byte 3
85:54           destination address        bytes 11-14
91:86           destination prefix length  byte 4
107:92          source port low            bytes 15, 16
123:108         source port high           bytes 17, 18
139:124         destination port low       bytes 19, 20
155:140         destination port high      bytes 21, 22
157:156         action                     flags bits 6:5
169:158         VLAN ID, reserved          bytes 5, 6 bits 11:0
170             vlan_any                   flags bit 4
179:171         unused, 0                  none
==============  =========================  ====================

8 Load and commit
=================

8.1 Handshake
-------------

A load writes the shadow bank, and a commit makes it active. The host does
the following:

1. Write 1 to LOAD_CONTROL. The image pointer, the CRC and the
   shadow-complete flag are cleared.
2. Write the image to LOAD_DATA, four bytes per word, first byte in bits 31
   to 24, in one transaction or several. Words written without a load start
   since the last core reset or the last ACK are dropped.
3. Read LOAD_STATUS until bits 16, 17 and 18 are set.
4. Read the commit count c from COMMIT_STATUS bits 31 to 16, and write c to
   COMMIT.
5. Read COMMIT_STATUS, or wait for IRQ_STATUS bit 0. The answer is ACK with
   the count c + 1, or NACK with a code and the count unchanged.

An ACK means that the bank select of every engine has flipped. Every header
whose search starts after the flip cycle uses the new image, and the default
action bits flip with it. The answer is set at most 6 core cycles after the
last SCK rising edge of the COMMIT word (run record of the interface
review), so it is always ready when the host reads COMMIT_STATUS in a later
transaction. The commit count is 16 bits and wraps.

A write of 1 to LOAD_CONTROL during a load starts the load again from its
first byte, and the rules already written stay in the shadow bank until the
new load overwrites them. A core reset abandons a load. It clears
LOAD_STATUS, later LOAD_DATA words are dropped until a new load start, and a
commit with the current count gets NACK BUSY during the check after the
reset and NACK INCOMPLETE after it, until a new load is complete. A load may
start during the check, because it writes only the shadow bank.

8.2 NACK codes
--------------

A NACK leaves the active bank, the shadow bank and the commit count
unchanged. The checks are made in the order of the following table, and the
first failing one gives the code.

+-------+------+------------+----------------------------------+-----------------------------------+
| Order | Code | Name       | Cause                            | Host action                       |
+=======+======+============+==================================+===================================+
| 1     | 1    | COUNT      | expected count differs from the  | read the count: if it moved, the  |
|       |      |            | current count                    | earlier commit took effect        |
+-------+------+------------+----------------------------------+-----------------------------------+
| 2     | 6    | BUSY       | the check after a core reset     | commit again later                |
|       |      |            | runs, or image bytes or lane     |                                   |
|       |      |            | writes are pending               |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+
| 3     | 5    | INCOMPLETE | the shadow bank has not been     | load the image again              |
|       |      |            | written completely since the     |                                   |
|       |      |            | last flip, or fewer bytes than   |                                   |
|       |      |            | the length                       |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+
| 4     | 7    | FORMAT     | magic or format version wrong    | fix the image                     |
+-------+------+------------+----------------------------------+-----------------------------------+
| 5     | 2    | VARIANT    | variant byte differs from the    | load the image of this variant    |
|       |      |            | image variant                    |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+
| 6     | 3    | LENGTH     | length field wrong, or more      | load the image again              |
|       |      |            | bytes than the length were       |                                   |
|       |      |            | written                          |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+
| 7     | 7    | FORMAT     | rules per list or list count     | fix the image                     |
|       |      |            | wrong, a reserved bit or byte    |                                   |
|       |      |            | not 0, a prefix length above 32, |                                   |
|       |      |            | a valid rule without vlan_any    |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+
| 8     | 4    | CRC        | CRC of the received bytes does   | load the image again              |
|       |      |            | not match the trailer            |                                   |
+-------+------+------------+----------------------------------+-----------------------------------+

A repeated commit after a lost answer gets NACK COUNT with the new count when
the first commit took effect, so a repeated commit can never restore an
older image. A flip makes the former active bank the shadow bank, and lane
writes into it wait 64 core cycles after the flip, longer than a search with
its pipeline.

8.3 Check after a core reset
----------------------------

A core reset with a valid active bank starts a check that reads the bank
back and compares the CRC of the image it represents with ACTIVE_CRC
(Specification, section 8.3). A core reset without a valid active bank runs
no check. The registers during and after the check are given in the
following table.

==========================  ================  ============  ============
Register                    During the check  Check passed  Check failed
==========================  ================  ============  ============
STATUS bit 3                1                 1             0
STATUS bit 4                0                 1             0
STATUS bit 5                0                 0             1
IRQ_STATUS bit 1            0                 0             1
ACTIVE_CRC                  kept              kept          kept
COMMIT_STATUS bits 31:16    kept              kept          kept
==========================  ================  ============  ============

After a failed check every port uses its configuration default and the bank
select stays where it was. STATUS bit 5 is set in the cycle in which bit 3
clears and stays set until the next commit is answered with ACK, through any
number of later core resets. With bit 3 clear, bit 5 tells a failed check
(1) from an image that was never committed (0). ACTIVE_CRC and the commit
count keep the values of the image that failed, so the host can name that
image, and the next commit uses the count as in section 8.1. IRQ_STATUS bit
1 is an event and is cleared by the host or by the next core reset.

9 Counters
==========

Every counter is 32 bits, wraps, and is kept in the clock domain of its
events. COUNTER_CONTROL bit 0 copies every live counter into its hold
register, and with bit 1 set the live counters restart from zero at the same
instant. An event in the cycle of the snapshot is counted in the new
interval, so none is lost or counted twice. The snapshot pulse is issued 8
core cycles after the COUNTER_CONTROL write, once the clear level has
settled in every domain, and COUNTER_STATUS bit 0 is set 64 core cycles
after the pulse. The held values read from then on are consistent. Reads
return the held values and never the live ones.

Each counter is read as one 32-bit word, and a read never clears it. The
held values change only at a snapshot, and the read chain samples them
without a synchronizer. A counter word fetched while a snapshot runs
therefore waits, and enters the read chain in the cycle after COUNTER_STATUS
bit 0 is set. At the timing of section 5.2 the first word of a read
transaction is fetched at least 1.93 µs (193 core cycles) after the last SCK
edge of a COUNTER_CONTROL word, later than the 73 core cycles of the
snapshot, so the wait never delays a word that the host clocks. The host
reads the counters of one interval before it writes COUNTER_CONTROL again. A
byte counter grows by at most 125,000,000 a second at 1 Gb/s, so it wraps
after no less than 34.3 s, and snapshots with clear at a shorter interval
keep every byte count exact.

Counters 0 to 6 of a port count in its rx_n domain, which takes the snapshot
through a toggle synchronizer clocked by the RX clock of the port. While that
clock is stopped the synchronizer keeps its last sample, and a snapshot is
not applied to these counters at its time. When the clock runs again, the
synchronizer samples the toggle as it is then. After an odd number of
snapshots since the clock stopped, the hold registers take one copy within
four RX cycles, with the clear level of the last COUNTER_CONTROL write.
After an even number they take none, the held values stay those of the last
snapshot taken while the clock ran, and the clear of the missed snapshots is
not applied. No frame ends while the clock is stopped or while the port is
held in reset after it returns (Specification, section 9), so a late copy
holds the counts of the snapshot time. It appears after COUNTER_STATUS bit 0
is set, though, and a counter word read in the RX cycle of the copy can mix
bits of two held values. A stop shorter than the 20 µs of the loss detection
leaves STATUS bit 8 + n set, and its copy follows the snapshot by less than
20 µs. The host therefore reads STATUS after the counters and at least 20 µs
after the COUNTER_CONTROL write, discards counters 0 to 6 of port n when bit
8 + n is clear, and takes a snapshot with clear when the port is up again.

The port counters i of port p at 0x0100 + 16p + i are given in the following
table.

==  ================  ======  ========================================================================
i   Name              Domain  Counts
==  ================  ======  ========================================================================
0   rx_frames         rx_n    frames that passed every receive check (status 0)
1   rx_bytes          rx_n    bytes of those frames, destination address through FCS
2   rx_fcs_errors     rx_n    frames ended with status 1 (FCS error)
3   rx_symbol_errors  rx_n    frames ended with status 2 (RX_ER)
4   rx_length_errors  rx_n    frames ended with status 3 (length)
5   rx_not_ip         rx_n    frames ended with status 4 (Ethertype, IPv4 or transport length)
6   rx_buffer_full    rx_n    good frames discarded because the buffer or header FIFO was full
7   tx_frames         tx      frames sent
8   tx_bytes          tx      bytes sent, destination address through FCS
9   drop_rule         core    verdicts with reason RULE, DEFAULT or BAD_ACTION
10  drop_no_state     core    verdicts with reason NO_STATE or FRAGMENT
11  drop_refused      core    verdicts with reason LIMITER (a TABLE_FULL refusal forwards)
12  drop_late         tx      frames dropped with reason LATE_VERDICT or NEWER_VERDICT
13  drop_bypass_full  tx      frames dropped with reason BYPASS_FULL
14  drop_reset        tx      good frames discarded by a reset, STATE_RESET and EGRESS_DOWN drops
15  forwarded         core    verdicts that forward the frame
==  ================  ======  ========================================================================

Counters 0, 2, 3, 4 and 5 are disjoint, each frame is counted in exactly one
of them by the status of section 2.4 of the specification, and a frame of
more than 2,001 bytes counts once in counter 4. Port counters count by
ingress port, except tx_frames and tx_bytes, which count by egress port.
A frame discarded with reason EGRESS_DOWN counts in drop_reset of its
ingress port, and its verdict counts in forwarded. The global counters at
0x0180 + i are given in the following table.

=  ===============  ============================================================
i  Name             Counts
=  ===============  ============================================================
0  opens            entries opened, expired entries opened again in place included
1  refused_full     opens refused because the table and the stash are full (frame forwarded)
2  refused_limiter  opens refused by the limiter (frame dropped)
3  moves            entries relocated by migration steps, moves home included, placements out of the stash not counted
4  expired          table and stash entries freed by the sweep, CLOSING entries included
5  closed           each entry freed by RST and each entry entering CLOSING
6  scrubs           scrubs started
7  state_requests   lookups received by the state engine (kind INSIDE and OUTSIDE)
=  ===============  ============================================================

Counters start at zero at configuration, and no domain reset clears them.

10 Drop log
===========

The drop log keeps the oldest 256 records of frames dropped with a reason
decided in the core or state domain (reasons 1 to 8). A record that arrives
while the log is full is lost and counted in DROP_LOG_STATUS bits 31 to 16.
Each record is four words, read from DROP_LOG_DATA, and the fourth read pops
the record. A read of an empty log returns 0 and pops nothing. The lost
count wraps. A core reset empties the log and clears the lost count. The
record is given in the following table.

====  =====  ================================
Word  Bits   Field
====  =====  ================================
0     31:28  reason
0     27     0
0     26:24  ingress port
0     23:12  sequence number of the frame
0     11:8   0
0     7:0    protocol
1     31:0   source address of the frame
2     31:0   destination address of the frame
3     31:16  source port of the frame
3     15:0   destination port of the frame
====  =====  ================================

Frames dropped in the tx domain (reasons 9 to 12) are counted but not
logged.

A record is written in four core cycles and counts as waiting only when
its last word is written. The host reads the oldest record, so a read never
returns a word of a record being written. The word index and the pop follow
the log when the host clocks the first bit of a word, 8 SCK cycles after the
word was fetched (section 5.1), and only a word fetched from a waiting record
moves them. A word fetched from an empty log reads 0 and moves nothing, also
when a record completes before the host clocks its first bit, and the next
read returns word 0 of that record. Word 0 of a record is never 0, because
its reason is 1 to 8. A host that polls DROP_LOG_DATA therefore treats a 0
read in place of word 0 as an empty log, and the first nonzero read after it
is word 0 of the next record. A host that reads DROP_LOG_STATUS first reads
four words for each record counted there.

11 MDIO
=======

The MDIO master sends IEEE 802.3 clause 22 frames on the shared mdc and mdio
pins at 2.5 MHz: 32 preamble bits of 1, start 01, the operation, the PHY and
register addresses, the turnaround and 16 data bits. mdio changes after the
falling edge of mdc, and read data is sampled just before the rising edge. A
write to MDIO_COMMAND starts a frame when MDIO_STATUS bit 31 is clear and the
operation is 01 or 10, and is ignored otherwise. A frame takes 64 mdc cycles,
25.6 µs. MDIO_STATUS bits 15 to 0 hold the data of the last read when bit 31
is clear, and while it is set they change as the bits of a read frame
arrive.

A command written while bit 31 is set is ignored with all its fields, and
the frame in progress goes on unchanged, so the host reads bit 31 as clear
before each command. A core reset cuts a frame at once, holds mdc low,
releases mdio and clears MDIO_STATUS. The host repeats a command that was
under way at a core reset, because the PHY may or may not have acted on the
cut frame.

12 Status and interrupt
=======================

host_irq_n is driven low while any enabled bit of IRQ_STATUS is set. Bits 0,
1, 2, 4 and 5 are events, set by their event and cleared by writing 1. An
event in the cycle of the clearing write sets the bit again. Bit 3 is a level
that follows the drop log and ignores writes. The status LEDs are given in
section 2.3.

Bit 2 is set when a port up bit seen by the core changes. The port up
synchronizers restart with every core reset and show the levels of the
ports in the second core cycle after it, and the comparison starts in the
fourth, so a core reset alone never sets bit 2. A port that went down or up
during the reset shows its new level in STATUS bits 23 to 16 without setting
bit 2, and the host reads STATUS after each core reset.

13 Internal records
===================

13.1 Tag
--------

The tag is 15 bits, {port[2:0], sequence[11:0]}. The sequence number of a
port is incremented in its rx domain for every released header record,
starts at 0 at configuration and is never cleared by a reset. The read side
of the buffer compares sequence numbers modulo 4,096 as given in the
specification.

13.2 Header record
------------------

The header record (144 bits) goes from each rx_n domain through its header
FIFO to the rule engine. Its fields are given in the following table.

=======  =============  ====================================================================
Bits     Field          Meaning
=======  =============  ====================================================================
143:141  port           ingress port
140:129  sequence       sequence number
128      is_arp         1 ARP, 0 IPv4
127      nonfirst_frag  IPv4 fragment offset not 0
126      l4_valid       TCP, UDP or ICMP header present (not a non-first fragment)
125:122  tcp_flags      SYN, ACK, FIN, RST
121:110  vlan_id        reserved, 0
109:102  protocol       IPv4 protocol, 0 for ARP
101:70   src_addr       IPv4 source, ARP sender protocol address
69:38    dst_addr       IPv4 destination, ARP target protocol address
37:22    src_port       TCP or UDP source port, ICMP identifier or {type, code}, else 0
21:6     dst_port       TCP or UDP destination port, ICMP identifier or {type, code}, else 0
5:0      reserved       0
=======  =============  ====================================================================

13.3 Lookup request
-------------------

The lookup request (176 bits) goes from the rule engines through the request
FIFO to the state engine, one per header. Its fields are given in the
following table.

=======  ==========  ===================================================================
Bits     Field       Meaning
=======  ==========  ===================================================================
175:161  tag         tag of the header
160:159  kind        0 NONE, 1 INSIDE, 2 OUTSIDE
158:157  egress      egress if passed: 0 DROP, 1 DEFAULT, 2 OTHER
156:153  reason      final reason for kind NONE, 0 otherwise
152      path        1 encrypted, 0 clear
151:148  tcp_flags   SYN, ACK, FIN, RST
147      opener      INSIDE only: SYN without ACK, UDP or ICMP, not a non-first fragment
146:140  rule index  index of the matching rule, for the drop log
139      rule hit    a rule matched
138:118  reserved    0
117:0    key         oriented connection key, below
=======  ==========  ===================================================================

The key fields are given in the following table.

========  ===================
Key bits  Field
========  ===================
117:106   VLAN ID, reserved 0
105:104   link or segment
103:96    protocol
95:64     inside address
63:32     outside address
31:16     inside port
15:0      outside port
========  ===================

For kind INSIDE, and for kind NONE from an inside role, the source of the
frame is inside. For kind OUTSIDE, and for kind NONE from U, P or O, the
destination is inside.

13.4 Result and verdict
-----------------------

The state engine returns one result (128 bits) per request through the
result FIFO to the verdict sequencer. Results of one ingress port leave in
the order of its requests, and results of different ports may pass each
other. The fields of the result are given in the following table.

=======  ================  ==============================================
Bits     Field             Meaning
=======  ================  ==============================================
127:120  protocol          key bits 103 to 96
119:88   inside address    key bits 95 to 64
87:56    outside address   key bits 63 to 32
55:40    inside port       key bits 31 to 16
39:24    outside port      key bits 15 to 0
23:0     verdict           below
=======  ================  ==============================================

The drop log turns the inside and outside fields back into source and
destination from the role of the ingress port. The verdict (24 bits) goes on
through the verdict FIFO to the tx domain. Its fields are given in the
following table.

====  ========  ======================================================
Bits  Field     Meaning
====  ========  ======================================================
23:9  tag       tag of the frame
8:7   egress    0 DROP, 1 DEFAULT, 2 OTHER, 3 reserved (taken as DROP)
6:3   reason    drop reason, 0 when forwarded
2:0   reserved  0
====  ========  ======================================================

The drop reasons are given in the following table.

=====  =============  ===========  ===========================================================
Code   Name           Decided in   Cause
=====  =============  ===========  ===========================================================
0      NONE           -            forwarded
1      RULE           core         a DROP rule matched
2      DEFAULT        core         no rule matched and the default action is DROP
3      NO_STATE       core, state  outside frame without an entry, or ARP on a checking action
4      TABLE_FULL     state        not issued, a table-full refusal forwards its frame
5      LIMITER        state        open refused by the limiter
6      STATE_RESET    state        OUTSIDE request answered during a scrub
7      FRAGMENT       core         non-first fragment on a checking action
8      BAD_ACTION     core         BYPASS on a role that does not allow it
9      LATE_VERDICT   tx           no verdict 20 µs after the frame was stored
10     NEWER_VERDICT  tx           a newer verdict of the port arrived first
11     BYPASS_FULL    tx           oldest bypass frame dropped at the fill level
12     EGRESS_DOWN    tx           egress port down or in reset
13-15  reserved       -            never issued
=====  =============  ===========  ===========================================================

13.5 Rule word
--------------

The rule word of a lane RAM is 180 bits, of which 171 are used. It is given
in section 7.2.

13.6 Connection entry
---------------------

An entry is a state word at address {bucket, slot, 0} and a key word at
{bucket, slot, 1}. The fields of the state word are given in the following
table.

=====  ===========  ===========================================================================
Bits   Field        Meaning
=====  ===========  ===========================================================================
71     parity       even parity over bits 70 to 0
70     valid        slot holds an entry
69     path         1 encrypted, 0 clear
68:66  TCP state    0 unused, 1 OPEN, 2 SYN_SENT, 3 ESTABLISHED, 4 FIN_IN, 5 FIN_OUT, 6 CLOSING
65:51  last seen    second of the last passing frame, in the seconds of the bucket
50     secondary    entry lives in its secondary bucket
49:47  overflow     slot 0: overflow count of the bucket. slot 1: 0
46:0   fingerprint  key bits 46 to 0
=====  ===========  ===========================================================================

The key word holds even parity over its bits 70 to 0 in bit 71 and key bits
117 to 47 in bits 70 to 0. An all-zero word is an empty state word.

14 Concurrent requests
======================

Where requests can meet on one address or resource, the outcome is given in
the tables of this section. Where a table says that the order is free,
either order can occur and both outcomes are correct. Two host writes are at
least 32 SCK periods apart, 2.56 µs at 12.5 MHz. A commit, a load word and a
snapshot are complete well within that time (sections 6.1 and 8.1), so each
is complete before the next host write. A load, a domain reset, the check
after a core reset, a scrub and an MDIO frame last longer and can meet later
host writes and the traffic.

14.1 Host port and rule loading
-------------------------------

The requests that meet at the host port, the rule loader and the
configuration registers are given in the following table.

+------------------------------------------------+-------------------------------------------------+
| Requests that meet                             | Outcome                                         |
+================================================+=================================================+
| host write during a commit                     | Cannot occur. The commit is answered within the |
|                                                | time of section 8.1, before the next host word  |
|                                                | is complete.                                    |
+------------------------------------------------+-------------------------------------------------+
| commit and a load                              | A commit during a load gets NACK INCOMPLETE,    |
|                                                | after NACK COUNT in the order of section 8.2. A |
|                                                | load start after an ACK loads the new shadow    |
|                                                | bank, and LOAD_DATA words after an ACK without  |
|                                                | a load start are dropped.                       |
+------------------------------------------------+-------------------------------------------------+
| LOAD_CONTROL write during a load               | The load starts again from its first byte       |
|                                                | (section 8.1).                                  |
+------------------------------------------------+-------------------------------------------------+
| commit and a rule search                       | A header searches the bank that was active in   |
|                                                | its issue cycle for all its words. A header     |
|                                                | issued in the cycle after the flip uses the new |
|                                                | bank. Which bank a header arriving with the     |
|                                                | commit sees is free.                            |
+------------------------------------------------+-------------------------------------------------+
| lane write and engine read                     | The host writes only the shadow bank, and       |
|                                                | writes wait after a flip for the time of        |
|                                                | section 8.2, so no engine ever reads a word     |
|                                                | being written.                                  |
+------------------------------------------------+-------------------------------------------------+
| commit and core reset                          | A commit answered before the reset keeps its    |
|                                                | flip. The reset clears COMMIT_STATUS, so the    |
|                                                | host may repeat the commit and then gets NACK   |
|                                                | COUNT with the new count. A commit during the   |
|                                                | check after the reset gets NACK BUSY.           |
+------------------------------------------------+-------------------------------------------------+
| core reset during a load                       | The load is abandoned (section 8.1). The shadow |
|                                                | bank keeps the rules written so far, and the    |
|                                                | active bank is not touched.                     |
+------------------------------------------------+-------------------------------------------------+
| load during the check after a core reset       | Allowed. The load writes the shadow bank while  |
|                                                | the check reads the active bank, and a commit   |
|                                                | waits for the end of the check.                 |
+------------------------------------------------+-------------------------------------------------+
| core reset during the check after a core reset | The check starts again from its first byte, and |
|                                                | the engines stay stopped until it ends.         |
+------------------------------------------------+-------------------------------------------------+
| RESET write during a transaction               | An rx_n, tx or state reset takes hold within    |
|                                                | 0.3 µs of the SCK rise that samples the 32nd    |
|                                                | bit of its word and ends within 1 µs of it, and |
|                                                | the transaction goes on. A core reset starts    |
|                                                | when CS_N rises, after the words that follow it |
|                                                | in the same transaction are written, and ends   |
|                                                | within 1 µs of that rise. Section 8.2 of the    |
|                                                | specification derives these bounds.             |
+------------------------------------------------+-------------------------------------------------+
| core reset during a transaction                | The transaction is ignored from the reset to    |
|                                                | its CS_N rise, and words already written stay   |
|                                                | written. This holds for a core reset from RESET |
|                                                | bit 9 and from a PLL0 unlock.                   |
+------------------------------------------------+-------------------------------------------------+
| host reset pin during a transaction            | Every domain is reset, and the port ignores the |
|                                                | transaction as for a core reset. Words          |
|                                                | completed before the reset stay written, and    |
|                                                | the configuration registers and IRQ_ENABLE keep |
|                                                | their values.                                   |
+------------------------------------------------+-------------------------------------------------+
| IRQ_STATUS clearing write and a new event      | The event wins and the bit stays set.           |
+------------------------------------------------+-------------------------------------------------+
| core reset and the port up bits                | The reset sets no IRQ_STATUS bit 2 for a port   |
|                                                | that did not change, and a change during the    |
|                                                | reset shows in STATUS only (section 12).        |
+------------------------------------------------+-------------------------------------------------+
| IDLE_TCP, IDLE_EMBRYONIC, IDLE_OTHER or LINGER | The new value reaches the state domain within   |
| write and the entries                          | the time of section 6.1 and applies from then   |
|                                                | on to every entry, those already in the table   |
|                                                | included. A free step of the sweep checks the   |
|                                                | expiry again with the value at its own          |
|                                                | decision, so an entry that the new value keeps  |
|                                                | alive is not freed.                             |
+------------------------------------------------+-------------------------------------------------+
| LIMIT_RATE or LIMIT_BURST write and the        | A lowered LIMIT_BURST caps the tokens at once,  |
| limiter                                        | and a raised one fills at LIMIT_RATE each       |
|                                                | millisecond. While LIMIT_RATE is 0, opens take  |
|                                                | no token and none are added, so a nonzero       |
|                                                | LIMIT_RATE written later finds the tokens left  |
|                                                | by the last state reset or refill, capped at    |
|                                                | LIMIT_BURST.                                    |
+------------------------------------------------+-------------------------------------------------+
| TABLE_STATUS read while entries change         | Each field is the count of one instant, and the |
|                                                | two fields can be a few state cycles apart      |
|                                                | (section 6.1).                                  |
+------------------------------------------------+-------------------------------------------------+

14.2 Counters, drop log and MDIO
--------------------------------

The requests that meet at the counters, the drop log and the MDIO master are
given in the following table.

+------------------------------------------------+-------------------------------------------------+
| Requests that meet                             | Outcome                                         |
+================================================+=================================================+
| counter read and counter increment             | Reads return the held values, which no event    |
|                                                | changes, and a read never clears a counter. An  |
|                                                | event in the snapshot cycle is counted in the   |
|                                                | next interval.                                  |
+------------------------------------------------+-------------------------------------------------+
| counter read during a snapshot                 | The read waits until the snapshot is done and   |
|                                                | returns the new held value (section 9). It      |
|                                                | cannot occur at the SPI timing of section 5.2.  |
+------------------------------------------------+-------------------------------------------------+
| snapshot during a snapshot                     | The later write restarts the settling and the   |
|                                                | 64-cycle count, and COUNTER_STATUS bit 0 reads  |
|                                                | 0 until then. It cannot occur through the SPI   |
|                                                | port, because a snapshot is done before the     |
|                                                | next host write.                                |
+------------------------------------------------+-------------------------------------------------+
| snapshot and a port whose RX clock is stopped  | Counters 0 to 6 of the port are copied within   |
|                                                | four RX cycles after the clock returns when the |
|                                                | snapshots missed are odd in number, and not at  |
|                                                | all when they are even (section 9). The host    |
|                                                | discards them when STATUS bit 8 + n is clear.   |
+------------------------------------------------+-------------------------------------------------+
| drop log push and pop in one cycle             | Both take effect. A full log loses the new      |
|                                                | record and counts it.                           |
+------------------------------------------------+-------------------------------------------------+
| drop log read while a record is written        | The read returns a word of the oldest complete  |
|                                                | record, never one of the record being written   |
|                                                | (section 10).                                   |
+------------------------------------------------+-------------------------------------------------+
| drop log read of an empty log while a record   | The read returns 0 and moves nothing, and the   |
| completes                                      | next read returns word 0 of the new record      |
|                                                | (section 10).                                   |
+------------------------------------------------+-------------------------------------------------+
| MDIO_COMMAND write while busy                  | Ignored with all its fields, and the frame in   |
|                                                | progress is unchanged. Two commands in a row    |
|                                                | therefore need a read of MDIO_STATUS bit 31 as  |
|                                                | clear between them.                             |
+------------------------------------------------+-------------------------------------------------+
| MDIO_STATUS read during a frame                | Bit 31 reads 1, and bits 15 to 0 show the bits  |
|                                                | of a read frame received so far.                |
+------------------------------------------------+-------------------------------------------------+
| core reset during an MDIO frame                | The frame is cut at once (section 11).          |
+------------------------------------------------+-------------------------------------------------+

14.3 Connection table
---------------------

The requests that meet at one bucket, entry or stash entry of the
connection table are given in the following table.

+------------------------------------------------+-------------------------------------------------+
| Requests that meet                             | Outcome                                         |
+================================================+=================================================+
| two frames of one connection from two ports (T | Their requests reserve the same buckets, and    |
| and P, I and O) at once                        | the younger waits for the write-back of the     |
|                                                | older, then reads its result. Which is older is |
|                                                | the order of the request FIFO, which is free    |
|                                                | between ports. An outside reply allocated       |
|                                                | before the opening frame finds no entry and is  |
|                                                | dropped with NO_STATE.                          |
+------------------------------------------------+-------------------------------------------------+
| two ports opening one connection in the same   | Cannot occur. Only T in variant A and I in      |
| cycle                                          | variant B send openers, and the key holds the   |
|                                                | link or segment, so the openers of one key come |
|                                                | from one port. An opener and the first reply    |
|                                                | from the other port meet as in the row above.   |
+------------------------------------------------+-------------------------------------------------+
| two frames of one connection from one port     | Allocated in arrival order. The second reads    |
|                                                | the entry written by the first, so a repeated   |
|                                                | SYN refreshes the entry and never opens a       |
|                                                | second one or takes a second token.             |
+------------------------------------------------+-------------------------------------------------+
| FIN and RST in one frame                       | The RST wins. The entry is freed, the frame     |
|                                                | passes, and the FIN takes no transition.        |
+------------------------------------------------+-------------------------------------------------+
| FIN and RST of one connection from two ports   | The order of the request FIFO is free. When the |
| at once                                        | RST goes first, the entry is freed and the FIN  |
|                                                | finds none, so it passes from inside and is     |
|                                                | dropped with NO_STATE from outside. When the    |
|                                                | FIN goes first, it takes its transition and the |
|                                                | RST then frees the entry.                       |
+------------------------------------------------+-------------------------------------------------+
| FIN from both directions at once               | The order of the request FIFO is free, and      |
|                                                | either order ends in CLOSING.                   |
+------------------------------------------------+-------------------------------------------------+
| two opens of different keys and the last free  | Both reserve the bucket, so the younger waits   |
| way of a bucket                                | for the write-back of the older. The older      |
|                                                | takes the way, and the younger is placed in its |
|                                                | other bucket, in the stash or refused           |
|                                                | (Specification, section 5.4).                   |
+------------------------------------------------+-------------------------------------------------+
| lookup and maintenance step on one bucket      | A step is a slot of the in-flight table with    |
|                                                | the key of the entry it moves and reserves that |
|                                                | key's two buckets. A lookup allocated before    |
|                                                | the step is served first, and one allocated     |
|                                                | after it waits for the step's write-back, one   |
|                                                | step and never a whole job. Searches reserve    |
|                                                | nothing, and a step whose re-read finds the     |
|                                                | search out of date writes nothing.              |
+------------------------------------------------+-------------------------------------------------+
| lookup and sweep on one bucket                 | The sweep reads without a reservation and frees |
|                                                | an entry only by a free step that re-reads it   |
|                                                | under the reservation of its key. An expired    |
|                                                | entry is treated as absent either way, so an    |
|                                                | opener opens it again and an outside frame is   |
|                                                | dropped with NO_STATE.                          |
+------------------------------------------------+-------------------------------------------------+
| open whose buckets are full and the next frame | The open goes into the stash, gets its verdict  |
| of its connection                              | and releases its buckets at once. The next      |
|                                                | frame finds the key in the stash, or in the     |
|                                                | table after the placement step, which holds     |
|                                                | both buckets of the key, so it never misses and |
|                                                | never waits for more than one step.             |
+------------------------------------------------+-------------------------------------------------+
| two opens whose buckets are full, and the      | Each goes into a free stash entry in decision   |
| stash                                          | order. An open that finds the stash full is     |
|                                                | refused with TABLE_FULL, counted, and its frame |
|                                                | is forwarded without an entry.                  |
+------------------------------------------------+-------------------------------------------------+
| two opens and one limiter token                | Tokens are taken in decision order, and the     |
|                                                | decision stage serves the oldest ready slot     |
|                                                | first. A token promised to a slot is not        |
|                                                | offered again, and the later open is refused    |
|                                                | with LIMITER.                                   |
+------------------------------------------------+-------------------------------------------------+
| scrub request and lookups in flight            | Requests allocated before the request complete  |
|                                                | against the old table, and the scrub starts     |
|                                                | when no slot holds a bucket and no step is in   |
|                                                | flight. It clears the stash with the table.     |
|                                                | Requests from the scrub request on are answered |
|                                                | as a miss without a bank access until the scrub |
|                                                | ends.                                           |
+------------------------------------------------+-------------------------------------------------+
| SCRUB write during a scrub                     | Kept. A second full scrub follows the running   |
|                                                | one and latches the secret of its own start.    |
|                                                | Several writes during one scrub give one more   |
|                                                | scrub. STATUS bit 2 stays set, and IRQ_STATUS   |
|                                                | bit 4 is set once, when the second scrub ends.  |
+------------------------------------------------+-------------------------------------------------+
| HASH_SECRET write and the hash                 | The secret takes effect only at the next scrub  |
|                                                | start, so lookups never see a mixed secret.     |
|                                                | Migration jobs and their moves hash with the    |
|                                                | latched secret too, so a write during a move    |
|                                                | changes nothing until that scrub.               |
+------------------------------------------------+-------------------------------------------------+
| HASH_SECRET write between a SCRUB write and    | The scrub latches the secret that has reached   |
| the scrub start                                | the state domain at its start, so a word        |
|                                                | written after SCRUB can be latched (section     |
|                                                | 6.1).                                           |
+------------------------------------------------+-------------------------------------------------+

14.4 Resets and data path
-------------------------

The requests that meet a domain reset, and the frames and verdicts that meet
at the buffers and egress ports, are given in the following table.

+------------------------------------------------+-------------------------------------------------+
| Requests that meet                             | Outcome                                         |
+================================================+=================================================+
| state reset and lookups in flight              | In-flight requests are abandoned. The core      |
|                                                | answers every lookup still waiting with DROP    |
|                                                | (STATE_RESET) in tag order, and later verdicts  |
|                                                | of the port follow, so the port forwards again. |
+------------------------------------------------+-------------------------------------------------+
| state reset during a scrub                     | The scrub is abandoned, and a full scrub starts |
|                                                | again at word 0 when the reset ends. STATUS bit |
|                                                | 2 stays set, and IRQ_STATUS bit 4 is set once,  |
|                                                | when the new scrub ends.                        |
+------------------------------------------------+-------------------------------------------------+
| state reset and the secret                     | The scrub of the state reset latches the secret |
|                                                | held in HASH_SECRET0 to HASH_SECRET3. The state |
|                                                | domain copy of the configuration registers      |
|                                                | keeps following them through the reset, so a    |
|                                                | word written during it is latched too, unless   |
|                                                | it is written in the last eight or so state     |
|                                                | cycles. A SCRUB write during the reset is       |
|                                                | served by the scrub of the reset (section 6.1). |
+------------------------------------------------+-------------------------------------------------+
| state reset and the limiter                    | The bucket starts full at LIMIT_BURST. It then  |
|                                                | fills by LIMIT_RATE each millisecond, during    |
|                                                | the scrub as well.                              |
+------------------------------------------------+-------------------------------------------------+
| rx_n reset and verdicts of port n in the core  | The verdicts arrive after the buffer was        |
|                                                | cleared and are older than every new frame, so  |
|                                                | they are discarded.                             |
+------------------------------------------------+-------------------------------------------------+
| tx reset and a frame in transmission           | The frame is cut, and the TX outputs go idle at |
|                                                | the first tx edge after the reset takes hold.   |
|                                                | This includes a frame that starts between the   |
|                                                | RESET word and that moment. The peer sees a     |
|                                                | frame with a bad FCS or an early end, which it  |
|                                                | discards.                                       |
+------------------------------------------------+-------------------------------------------------+
| tx or rx_n reset and frames in reception       | A good frame that ends while the reset or the   |
|                                                | flush handshake after it holds the write side   |
|                                                | of its buffer is discarded and counts in        |
|                                                | rx_frames and drop_reset of its port, as does a |
|                                                | frame in reception at a tx reset. A frame in    |
|                                                | reception at an rx_n reset is cut at the MAC    |
|                                                | and counts nowhere (Specification, section      |
|                                                | 8.1).                                           |
+------------------------------------------------+-------------------------------------------------+
| verdict and frame of a port whose egress is    | The frame is discarded with EGRESS_DOWN and     |
| down                                           | counted in drop_reset of its ingress port. A    |
|                                                | frame whose first word was taken before the     |
|                                                | port went down is sent whole.                   |
+------------------------------------------------+-------------------------------------------------+
| frames of the direct and the bypass stream for | Whole frames alternate. With both waiting, the  |
| one egress                                     | stream not served last goes next, so a frame    |
|                                                | waits for at most one frame of the other        |
|                                                | stream. After a bypass frame is dropped at the  |
|                                                | fill level while the merge chooses, the bypass  |
|                                                | stream offers no frame for a few cycles, and    |
|                                                | the direct stream can send one more frame       |
|                                                | first.                                          |
+------------------------------------------------+-------------------------------------------------+
| verdict and the 20 µs deadline of its frame    | A verdict at the head of the verdict store when |
|                                                | the deadline passes is used. One that arrives   |
|                                                | after its frame was dropped with LATE_VERDICT   |
|                                                | is older than the next frame and is discarded.  |
+------------------------------------------------+-------------------------------------------------+
