# ============================================================================
# rate_model.py
# Frame outcomes of a rate run from the reference model rules
# ============================================================================

from collections import Counter

from refmodel import codes
from refmodel.frames import parse
from refmodel.image import parse_image
from refmodel.table import next_state, opening_state
from refmodel.verdict import classify, connection_key, egress_port



# The timeline model of refmodel.product copies and sorts the whole table for
# every frame, which does not finish at 128K entries. This model applies the
# same classification, key and TCP rules to a plain table, frame by frame in
# arrival order. It is exact for a rate run because every connection's frames
# are far apart, no host event falls inside the traffic, no entry that the
# traffic touches reaches its idle time, and no open is refused. A refused
# open therefore shows as a difference, as a lost reply.
def predict(variant, case, plan, placed):
    rules = parse_image(variant, case.images["rules"])
    table = {key: (codes.TCP_ESTABLISHED if key.protocol == codes.PROTOCOL_TCP
                   else codes.TCP_OPEN)
             for key, (_, _, is_expired) in placed.items() if not is_expired}

    order = sorted(case.sends, key=lambda send: (plan[send["ident"]]["slot"], send["port"]))
    frames = {}
    counters = Counter()
    for send in order:
        ident, port = send["ident"], send["port"]
        result = parse(send["frame"])
        if result.status != "good":
            raise ValueError("frame %d does not parse: %s" % (ident, result.status))
        header = result.header
        counters[(port, "rx_frames")] += 1
        counters[(port, "rx_bytes")] += len(send["frame"])

        decision = classify(variant, port, header, rules)
        egress = egress_port(variant, port, decision.egress)
        reason = decision.reason
        lookup = decision.kind != codes.KIND_NONE
        if lookup:
            counters[("global", "state_requests")] += 1
            key = connection_key(variant, port, header, decision.kind, decision.path)
            inside = decision.kind == codes.KIND_INSIDE
            state = table.get(key)
            if state is None:
                if not inside:
                    egress, reason = None, codes.REASON_NO_STATE
                elif decision.opener:
                    table[key] = opening_state(header)
                    counters[("global", "opens")] += 1
            else:
                new = next_state(state, inside, header)
                if new is None:
                    del table[key]
                    counters[("global", "closed")] += 1
                else:
                    if new == codes.TCP_CLOSING and state != codes.TCP_CLOSING:
                        counters[("global", "closed")] += 1
                    table[key] = new

        if egress is None:
            counters[(port, codes.REASON_COUNTER[reason])] += 1
        else:
            counters[(port, "forwarded")] += 1
            counters[(egress, "tx_frames")] += 1
            counters[(egress, "tx_bytes")] += len(send["frame"])
        frames[str(ident)] = {"port": port, "slot": plan[ident]["slot"],
                              "kind": plan[ident]["kind"], "egress": egress,
                              "reason": reason, "lookup": lookup}

    live = len(table)
    return {"frames": frames,
            "counters": {"%s:%s" % key: value for key, value in counters.items()},
            "live_after": live}
