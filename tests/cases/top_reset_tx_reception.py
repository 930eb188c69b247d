# ============================================================================
# top_reset_tx_reception.py
# Good frames discarded at buffer write sides by a transmit reset
# ============================================================================

from casekit import BYTE_NS, SPI_BIT_NS
from casekit import open_flows, open_segment_flows, segment_bring_up, segment_traffic
from casekit import steady_traffic, udp
from refmodel import codes

VARIANTS = ("A", "B")

LONG_PORT    = 2
SHORT_PORT   = 5
LONG_BYTES   = 1200
RESET_AT     = 30000.0
TRAFFIC_END  = 60000.0
SNAPSHOT_AT  = 110000.0

# The SCK rise that samples the last bit of the RESET word, after the write starts
RISE_NS = 7 * 8 * SPI_BIT_NS - SPI_BIT_NS / 2


def build(case):
    tag = iter(range(1, 1 << 30))
    quiet = [port for port in range(8) if port not in (LONG_PORT, SHORT_PORT)]
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
        open_segment_flows(case, "ready", 2000.0, tag)
        traffic = segment_traffic
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
        open_flows(case, "ready", 2000.0, tag)
        traffic = steady_traffic

    # Snapshot after the opens, with every port idle
    case.at("ready", 60000.0)
    case.counters("quiet")
    case.mark("traffic")

    # Traffic on six ports across the reset
    traffic(case, "traffic", 2000.0, TRAFFIC_END, tag, ports=quiet)

    # Transmit reset, its last bit sampled at rise
    case.at("traffic", RESET_AT)
    case.trigger("released", "tx")
    case.reset(codes.RESET_TX)
    rise = RESET_AT + RISE_NS

    # A peer starts a frame up to a byte after its offset, so each offset
    # lies one byte ahead of the frame's scheduled start. The long frame is
    # in reception when the reset takes hold and ends 5.7 us after the rise.
    # The short one starts at the rise and ends 576 ns later, before the
    # write sides can run again.
    case.send(LONG_PORT, udp("192.0.2.77", "198.51.100.77", 6300, 6301, next(tag),
                             length=LONG_BYTES),
              "traffic", rise - 4000.0 - BYTE_NS)
    case.send(SHORT_PORT, udp("192.0.2.78", "198.51.100.78", 6302, 6303, next(tag)),
              "traffic", rise - BYTE_NS)

    # Snapshot once every port is idle
    case.at("traffic", SNAPSHOT_AT)
    case.counters("end")
