# ============================================================================
# verdict.py
# Rule action meaning per role and verdict of one header
# ============================================================================

from dataclasses import dataclass

from . import codes
from .hashing import Key
from .image import first_match, header_ports


@dataclass
class Decision:
    kind:       int
    egress:     int
    reason:     int = codes.REASON_NONE
    path:       int = codes.PATH_CLEAR
    opener:     bool = False
    rule_index: int = None
    action:     int = None


def configuration_default(variant, port):
    """Default action before the first commit: A forwards on every port, B drops on I."""
    if variant == "B" and codes.role_of(variant, port) == codes.ROLE_I:
        return codes.ACTION_DROP
    return codes.ACTION_FORWARD


def is_opener(header):
    if header.is_arp or header.nonfirst_frag:
        return False
    if header.protocol == codes.PROTOCOL_TCP:
        return header.syn and not header.ack
    return header.protocol in (codes.PROTOCOL_UDP, codes.PROTOCOL_ICMP)


def drop(reason, index=None, action=None):
    return Decision(codes.KIND_NONE, codes.EGRESS_DROP, reason, rule_index=index, action=action)


def classify(variant, port, header, rule_set):
    """Decision of the rule engine and verdict map for one header."""
    role = codes.role_of(variant, port)
    group = codes.group_of(variant, port)
    index = rule = None
    if rule_set is not None:
        index, rule = first_match(rule_set.rules(group), role, header)
    if rule is not None:
        action = rule.action
    elif rule_set is not None:
        action = codes.ACTION_FORWARD if rule_set.default_bits >> port & 1 else codes.ACTION_DROP
    else:
        action = configuration_default(variant, port)

    if action == codes.ACTION_DROP:
        return drop(codes.REASON_RULE if rule is not None else codes.REASON_DEFAULT, index, action)

    decision = map_action(variant, role, action, header)
    decision.rule_index = index
    decision.action = action
    return decision


def map_action(variant, role, action, header):
    none_default = Decision(codes.KIND_NONE, codes.EGRESS_DEFAULT)
    none_other   = Decision(codes.KIND_NONE, codes.EGRESS_OTHER)

    def inside(egress, path):
        if header.is_arp or header.nonfirst_frag:
            return Decision(codes.KIND_NONE, egress)
        return Decision(codes.KIND_INSIDE, egress, path=path, opener=is_opener(header))

    def outside(egress, path):
        if header.is_arp:
            return drop(codes.REASON_NO_STATE)
        if header.nonfirst_frag:
            return drop(codes.REASON_FRAGMENT)
        return Decision(codes.KIND_OUTSIDE, egress, path=path)

    if variant == "A":
        if role == codes.ROLE_T:
            if action == codes.ACTION_BYPASS:
                if header.nonfirst_frag:
                    return none_default
                if header.is_arp:
                    return none_other
                return inside(codes.EGRESS_OTHER, codes.PATH_CLEAR)
            return inside(codes.EGRESS_DEFAULT, codes.PATH_ENCRYPTED)
        if role == codes.ROLE_U:
            if action == codes.ACTION_FORWARD:
                return none_default
            if action == codes.ACTION_ACCEPT:
                return none_other
            return outside(codes.EGRESS_OTHER, codes.PATH_CLEAR)
        if role == codes.ROLE_P:
            if action == codes.ACTION_BYPASS:
                return drop(codes.REASON_BAD_ACTION)
            if action == codes.ACTION_ACCEPT:
                return none_default
            return outside(codes.EGRESS_DEFAULT, codes.PATH_ENCRYPTED)
        if action == codes.ACTION_BYPASS:
            return drop(codes.REASON_BAD_ACTION)
        return none_default

    if action == codes.ACTION_BYPASS:
        return drop(codes.REASON_BAD_ACTION)
    if role == codes.ROLE_I:
        return inside(codes.EGRESS_DEFAULT, codes.PATH_CLEAR)
    if action == codes.ACTION_ACCEPT:
        return none_default
    return outside(codes.EGRESS_DEFAULT, codes.PATH_CLEAR)


def connection_key(variant, port, header, kind, path):
    """Oriented key of a lookup: inside is the source of an INSIDE request."""
    src_port, dst_port = header_ports(header)
    link = codes.group_of(variant, port)
    if kind == codes.KIND_INSIDE:
        return Key(link, header.protocol, header.src_addr, header.dst_addr, src_port, dst_port, path)
    return Key(link, header.protocol, header.dst_addr, header.src_addr, dst_port, src_port, path)


def egress_port(variant, port, selector):
    if selector == codes.EGRESS_DEFAULT:
        return codes.default_egress(variant, port)
    if selector == codes.EGRESS_OTHER:
        return codes.other_egress(variant, port)
    return None
