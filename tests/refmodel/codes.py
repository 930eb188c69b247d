# ============================================================================
# codes.py
# Codes, register addresses and counter indices
# ============================================================================

# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

ROLE_T = 0
ROLE_U = 1
ROLE_P = 2
ROLE_C = 3
ROLE_I = 0
ROLE_O = 1

ROLE_NAMES = {"A": "TUPC", "B": "IO"}

# ----------------------------------------------------------------------------
# Rule actions, egress selectors, lookup kinds
# ----------------------------------------------------------------------------

ACTION_DROP    = 0
ACTION_FORWARD = 1
ACTION_BYPASS  = 2
ACTION_ACCEPT  = 3

EGRESS_DROP    = 0
EGRESS_DEFAULT = 1
EGRESS_OTHER   = 2

KIND_NONE    = 0
KIND_INSIDE  = 1
KIND_OUTSIDE = 2

PATH_CLEAR     = 0
PATH_ENCRYPTED = 1

# ----------------------------------------------------------------------------
# Drop reasons
# ----------------------------------------------------------------------------

REASON_NONE        = 0
REASON_RULE        = 1
REASON_DEFAULT     = 2
REASON_NO_STATE    = 3
REASON_TABLE_FULL  = 4
REASON_LIMITER     = 5
REASON_STATE_RESET = 6
REASON_FRAGMENT    = 7
REASON_BAD_ACTION  = 8
REASON_LATE        = 9
REASON_NEWER       = 10
REASON_BYPASS_FULL = 11
REASON_EGRESS_DOWN = 12

# ----------------------------------------------------------------------------
# TCP states of a connection entry
# ----------------------------------------------------------------------------

TCP_UNUSED      = 0
TCP_OPEN        = 1
TCP_SYN_SENT    = 2
TCP_ESTABLISHED = 3
TCP_FIN_IN      = 4
TCP_FIN_OUT     = 5
TCP_CLOSING     = 6

PROTOCOL_ICMP = 1
PROTOCOL_TCP  = 6
PROTOCOL_UDP  = 17

# ----------------------------------------------------------------------------
# Frame limits
# ----------------------------------------------------------------------------

FRAME_MIN_BYTES = 64
FRAME_MAX_BYTES = 2000

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REG_ID              = 0x0000
REG_VERSION         = 0x0001
REG_STATUS          = 0x0002
REG_RESET           = 0x0003
REG_IRQ_STATUS      = 0x0004
REG_IRQ_ENABLE      = 0x0005
REG_LOAD_CONTROL    = 0x0010
REG_LOAD_DATA       = 0x0011
REG_LOAD_STATUS     = 0x0012
REG_COMMIT          = 0x0013
REG_COMMIT_STATUS   = 0x0014
REG_ACTIVE_CRC      = 0x0015
REG_IDLE_TCP        = 0x0020
REG_IDLE_EMBRYONIC  = 0x0021
REG_IDLE_OTHER      = 0x0022
REG_LINGER          = 0x0023
REG_LIMIT_RATE      = 0x0024
REG_LIMIT_BURST     = 0x0025
REG_HASH_SECRET0    = 0x0026
REG_SCRUB           = 0x002A
REG_TABLE_STATUS    = 0x002B
REG_DROP_LOG_STATUS = 0x0030
REG_DROP_LOG_DATA   = 0x0031
REG_COUNTER_CONTROL = 0x0040
REG_COUNTER_STATUS  = 0x0041
REG_PORT_COUNTER    = 0x0100
REG_GLOBAL_COUNTER  = 0x0180
REG_MDIO_COMMAND    = 0x0200
REG_MDIO_STATUS     = 0x0201

# Pseudo addresses of a case: a sample of the host_irq_n pin, a sample of
# status_led[3:0] and the words of one bucket of the SRAM model
PIN_HOST_IRQ_N      = 0xFFFF
PIN_STATUS_LED      = 0xFFFE
SRAM_BUCKET         = 0x10000

ID_VALUE = 0x48434657

STATUS_SCRUB_BUSY = 1 << 2
STATUS_BANK_VALID = 1 << 3
STATUS_FROM_IMAGE = 1 << 4
STATUS_CHECK_FAILED = 1 << 5

RESET_TX    = 1 << 8
RESET_CORE  = 1 << 9
RESET_STATE = 1 << 10

COMMIT_IDLE = 0
COMMIT_BUSY = 1
COMMIT_ACK  = 2
COMMIT_NACK = 3

NACK_COUNT      = 1
NACK_VARIANT    = 2
NACK_LENGTH     = 3
NACK_CRC        = 4
NACK_INCOMPLETE = 5
NACK_BUSY       = 6
NACK_FORMAT     = 7

REGISTER_DEFAULTS = {
    REG_IDLE_TCP:       3600,
    REG_IDLE_EMBRYONIC: 30,
    REG_IDLE_OTHER:     60,
    REG_LINGER:         2,
    REG_LIMIT_RATE:     0,
    REG_LIMIT_BURST:    64,
    REG_IRQ_ENABLE:     0,
}

# ----------------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------------

PORT_COUNTERS = (
    "rx_frames", "rx_bytes", "rx_fcs_errors", "rx_symbol_errors",
    "rx_length_errors", "rx_not_ip", "rx_buffer_full", "tx_frames",
    "tx_bytes", "drop_rule", "drop_no_state", "drop_refused", "drop_late",
    "drop_bypass_full", "drop_reset", "forwarded",
)

GLOBAL_COUNTERS = (
    "opens", "refused_full", "refused_limiter", "moves", "expired",
    "closed", "scrubs", "state_requests",
)

REASON_COUNTER = {
    REASON_RULE:        "drop_rule",
    REASON_DEFAULT:     "drop_rule",
    REASON_BAD_ACTION:  "drop_rule",
    REASON_NO_STATE:    "drop_no_state",
    REASON_FRAGMENT:    "drop_no_state",
    REASON_TABLE_FULL:  "drop_refused",
    REASON_LIMITER:     "drop_refused",
    REASON_LATE:        "drop_late",
    REASON_NEWER:       "drop_late",
    REASON_BYPASS_FULL: "drop_bypass_full",
    REASON_STATE_RESET: "drop_reset",
    REASON_EGRESS_DOWN: "drop_reset",
}


def port_counter_address(port, name):
    return REG_PORT_COUNTER + 16 * port + PORT_COUNTERS.index(name)


def global_counter_address(name):
    return REG_GLOBAL_COUNTER + GLOBAL_COUNTERS.index(name)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

def role_of(variant, port):
    return port & 3 if variant == "A" else port & 1


def group_of(variant, port):
    return port >> 2 if variant == "A" else port >> 1


def default_egress(variant, port):
    return port ^ 2 if variant == "A" else port ^ 1


def other_egress(variant, port):
    if variant == "A" and role_of(variant, port) in (ROLE_T, ROLE_U):
        return port ^ 1
    return None


def port_name(variant, port):
    return "%s%d" % (ROLE_NAMES[variant][role_of(variant, port)], group_of(variant, port))
