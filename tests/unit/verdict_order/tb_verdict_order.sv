// ============================================================================
// tb_verdict_order.sv
// Verdict order and sequencer against a cycle model
// ============================================================================

`timescale 1ns/1ps

`include "hcfw_defs.vh"
`include "hcfw_result.vh"

module tb_verdict_order;

    localparam DEPTH       = 32;
    localparam ADMIT_SLACK = 5;
    localparam WATCHDOG    = 3000;
    localparam CROSSING    = 3;
    localparam FIFO_DEPTH  = 16;
    localparam SLOTS       = 16;
    localparam MAX_ENTRIES = 1 << 18;

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg                   rst;
    reg                   state_flush;

    wire [7:0]            hdr_valid;
    wire [7:0]            hdr_ready;
    wire [7:0]            hdr_admit;

    reg                   req_valid;
    wire                  req_ready;
    reg  [`REQ_WIDTH-1:0] req_data;

    wire                  lookup_valid;
    reg                   lookup_ready;
    wire [`REQ_WIDTH-1:0] lookup_data;

    reg                   res_valid;
    wire                  res_ready;
    reg  [`RES_WIDTH-1:0] res_data;

    wire                  order_valid;
    wire                  order_ready;
    wire [`RES_WIDTH-1:0] order_data;

    wire                  ver_valid;
    reg                   ver_ready;
    wire [`VER_WIDTH-1:0] ver_data;

    reg                   snapshot;
    wire [8*4*32-1:0]     counters_held;

    wire                  log_valid;
    reg                   log_ready;
    wire [127:0]          log_record;

    verdict_order order (
        .clk           (clk),
        .rst           (rst),
        .state_flush   (state_flush),
        .hdr_valid     (hdr_valid),
        .hdr_ready     (hdr_ready),
        .hdr_admit     (hdr_admit),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_data      (req_data),
        .lookup_valid  (lookup_valid),
        .lookup_ready  (lookup_ready),
        .lookup_data   (lookup_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .verdict_valid (order_valid),
        .verdict_ready (order_ready),
        .verdict_data  (order_data)
    );

    verdict_sequencer #(
        .VARIANT ("A")
    ) sequencer (
        .clk            (clk),
        .rst            (rst),
        .res_valid      (order_valid),
        .res_ready      (order_ready),
        .res_data       (order_data),
        .ver_valid      (ver_valid),
        .ver_ready      (ver_ready),
        .ver_data       (ver_data),
        .snapshot       (snapshot),
        .snapshot_clear (1'b0),
        .counters_held  (counters_held),
        .log_valid      (log_valid),
        .log_ready      (log_ready),
        .log_record     (log_record)
    );

    // ------------------------------------------------------------------------
    // Scenario knobs
    // ------------------------------------------------------------------------

    integer cycle;
    integer errors;
    bit     inject_error;

    integer header_rate   [0:7];   // percent per cycle
    integer none_percent  [0:7];
    integer engine_rate;           // percent of cycles an engine takes
    integer fifo_rate;             // percent of cycles the request FIFO takes
    integer state_rate;            // percent of cycles the state engine pops
    integer state_latency;         // largest lookup latency in cycles
    integer ver_rate;              // percent of cycles tx takes a verdict
    integer log_rate;
    bit     withhold [0:7];        // results of the port are held back

    // ------------------------------------------------------------------------
    // Model records
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [2:0]   port;
        logic [11:0]  seq;
        logic         lookup;
        logic         answered;
        logic         behind;
        logic [1:0]   egress;
        logic [3:0]   reason;
        logic [103:0] key;
    } entry_t;

    entry_t entries [0:MAX_ENTRIES-1];
    integer answer_cycle [0:MAX_ENTRIES-1];   // result taken, or request accepted
    integer next_id;

    integer order_q   [8][$];   // accepted and not yet out, by port
    integer pending_q [8][$];   // lookups without an answer, by port
    integer request_q [$];      // request FIFO contents
    integer flight_q  [8][$];   // in the state engine, by port
    integer flight_due[8][$];
    integer result_q  [$];      // result FIFO contents (id, or -1 - id if stale)
    logic [5:0] result_v [$];
    integer result_at [$];      // first cycle the far side sees the entry
    integer request_at[$];

    // Rule engine model: per port requests waiting, then one merge register
    logic [`REQ_WIDTH-1:0] engine_q   [8][$];
    integer                engine_due [8][$];
    logic [11:0]           next_seq   [8];
    reg   [7:0]            header_count [0:7];
    reg   [7:0]            engine_take;

    logic [`VER_WIDTH-1:0] expect_ver [$];
    logic [127:0]          expect_log [$];
    longint                counts [0:31];

    bit                    hold_valid;
    integer                hold_id;
    logic [2:0]            hold_port;
    logic [11:0]           hold_seq;
    logic [5:0]            hold_verdict;
    bit                    fifo_reset;

    // Coverage
    integer cover_none_waited;
    integer cover_other_during_full;
    integer cover_port_full;
    integer cover_flush_request;
    integer cover_flush_flight;
    integer cover_flush_result;
    integer cover_flush_none_behind;
    integer cover_retired;
    integer cover_stale_dropped;
    integer cover_first_cycle_result;
    integer cover_order_stall;
    integer cover_ver_stall;
    integer flushes;
    integer cover_core_reset_stale;
    integer latency_lookup;
    integer latency_none;
    integer stale_floor;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : header
            assign hdr_valid[g] = (header_count[g] != 8'd0);
        end
    endgenerate

    assign hdr_ready = hdr_valid & hdr_admit & engine_take;

    function automatic bit chance(input integer percent);
        return ($urandom_range(99) < percent);
    endfunction

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    function automatic logic [`VER_WIDTH-1:0] verdict_of(input integer id);
        return {entries[id].port, entries[id].seq, entries[id].egress, entries[id].reason, 3'd0};
    endfunction

    // Variant A: the source is the outside end on U and P
    function automatic logic [127:0] log_of(input integer id);
        logic                  source_outside;
        logic [`RES_WIDTH-1:0] result;
        result            = '0;
        result[`RES_KEY]  = entries[id].key;
        source_outside    = (entries[id].port[1:0] == `ROLE_U) ||
                            (entries[id].port[1:0] == `ROLE_P);
        return {entries[id].reason, 1'b0, entries[id].port, entries[id].seq, 4'd0,
                result[`RES_PROTOCOL],
                source_outside ? result[`RES_OUTSIDE_ADDR] : result[`RES_INSIDE_ADDR],
                source_outside ? result[`RES_INSIDE_ADDR]  : result[`RES_OUTSIDE_ADDR],
                source_outside ? result[`RES_OUTSIDE_PORT] : result[`RES_INSIDE_PORT],
                source_outside ? result[`RES_INSIDE_PORT]  : result[`RES_OUTSIDE_PORT]};
    endfunction

    function automatic logic [103:0] log_key(input logic [`REQ_WIDTH-1:0] request);
        logic [`KEY_WIDTH-1:0] key;
        key = request[`REQ_KEY];
        return {key[`KEY_PROTOCOL], key[`KEY_INSIDE_ADDR], key[`KEY_OUTSIDE_ADDR],
                key[`KEY_INSIDE_PORT], key[`KEY_OUTSIDE_PORT]};
    endfunction

    // ------------------------------------------------------------------------
    // Request generation
    // ------------------------------------------------------------------------

    function automatic logic [`REQ_WIDTH-1:0] make_request(input integer port);
        logic [`REQ_WIDTH-1:0] request;
        logic [3:0]            drop_reasons [0:4];
        integer                pick;
        drop_reasons = '{`REASON_RULE, `REASON_DEFAULT, `REASON_NO_STATE, `REASON_FRAGMENT,
                         `REASON_BAD_ACTION};
        request = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        // Seq gaps stand for headers lost to a flushed header FIFO
        if (chance(2))
            next_seq[port] = next_seq[port] + 12'd1;
        request[`REQ_TAG] = {port[2:0], next_seq[port]};
        next_seq[port]    = next_seq[port] + 12'd1;
        if (chance(none_percent[port])) begin
            request[`REQ_KIND] = `KIND_NONE;
            if (chance(50)) begin
                request[`REQ_EGRESS] = `EGRESS_DROP;
                pick = $urandom_range(4);
                request[`REQ_REASON] = drop_reasons[pick];
            end else begin
                request[`REQ_EGRESS] = chance(50) ? `EGRESS_DEFAULT : `EGRESS_OTHER;
                request[`REQ_REASON] = `REASON_NONE;
            end
        end else begin
            request[`REQ_KIND]   = chance(50) ? `KIND_INSIDE : `KIND_OUTSIDE;
            request[`REQ_EGRESS] = `EGRESS_DEFAULT;
            request[`REQ_REASON] = `REASON_NONE;
        end
        return request;
    endfunction

    function automatic logic [5:0] state_answer();
        integer pick;
        pick = $urandom_range(5);
        case (pick)
            0, 1:    return {`EGRESS_DEFAULT, `REASON_NONE};
            2:       return {`EGRESS_OTHER, `REASON_NONE};
            3:       return {`EGRESS_DROP, `REASON_NO_STATE};
            4:       return {`EGRESS_DROP, `REASON_LIMITER};
            default: return {`EGRESS_DEFAULT, `REASON_TABLE_FULL};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Model step, one per rising edge
    // ------------------------------------------------------------------------

    // The step runs at the falling edge and sees the handshakes of the next
    // rising edge. Its outputs for the following cycle are driven just after
    // that rising edge.
    integer in_flight;
    integer outstanding;
    integer p;
    integer q;
    integer id;
    integer port_of;
    bit     found;
    bit     load;
    logic [`REQ_WIDTH-1:0] load_data;
    logic [`REQ_WIDTH-1:0] accepted;
    logic [`REQ_WIDTH-1:0] intake_q [$];
    logic [`RES_WIDTH-1:0] record;
    logic [`RES_WIDTH-1:0] result_word;
    logic [2:0]  tag_port;
    logic [11:0] tag_seq;
    integer      headers [0:7];
    integer      head_wait [0:7];
    logic [7:0]  take_next;
    bit          next_res_valid;
    logic [`RES_WIDTH-1:0] next_res_data;
    bit          next_lookup_ready;
    bit          next_ver_ready;
    bit          next_log_ready;

    task automatic model_step();
        // A held result takes effect unless a flush covers the cycle after
        // its capture, and waits while lookups are being retired
        if (hold_valid && !rst) begin
            if (state_flush) begin
                hold_valid = 0;
            end else if (!order.retire_mode) begin
                hold_valid = 0;
                found      = 0;
                if (pending_q[hold_port].size() > 0) begin
                    id = pending_q[hold_port][0];
                    if (entries[id].seq == hold_seq) begin
                        found = 1;
                        entries[id].answered = 1;
                        entries[id].egress   = hold_verdict[5:4];
                        entries[id].reason   = hold_verdict[3:0];
                        void'(pending_q[hold_port].pop_front());
                    end
                end
                if (!found && hold_id >= 0)
                    fail($sformatf("result of port %0d seq %0d not matched", hold_port, hold_seq));
                if (found && hold_id < 0)
                    fail($sformatf("stale result of port %0d seq %0d matched", hold_port, hold_seq));
                if (!found)
                    cover_stale_dropped = cover_stale_dropped + 1;
            end
        end

        // Result FIFO read
        if (res_valid && res_ready) begin
            if (state_flush)
                fail("result taken during a flush");
            hold_valid   = 1;
            hold_id      = result_q[0];
            if (hold_id >= 0)
                answer_cycle[hold_id] = cycle;
            hold_port    = res_data[`VER_PORT];
            hold_seq     = res_data[`VER_SEQ];
            hold_verdict = {res_data[`VER_EGRESS], res_data[`VER_REASON]};
            void'(result_q.pop_front());
            void'(result_v.pop_front());
            void'(result_at.pop_front());
        end

        // Request intake
        if (req_valid && req_ready) begin
            if (intake_q.size() >= 2)
                fail("request taken with both intake registers full");
            intake_q.push_back(req_data);
        end else if (req_valid && !rst && intake_q.size() < 2) begin
            fail($sformatf("request refused with an intake register free (held %0d spare %0d taken %0d)", order.held_valid, order.spare_valid, intake_q.size()));
        end

        // Request acceptance and the request FIFO
        if (lookup_valid && !(order.held_valid && order.held_lookup))
            fail("lookup offered without a lookup request");
        if (lookup_valid && lookup_data != order.held_data)
            fail("lookup data differs from the request");
        if (order.accept) begin
            if (intake_q.size() == 0)
                fail("request accepted without one taken");
            else if (intake_q[0] != order.held_data)
                fail("request accepted out of its order of arrival");
            if (intake_q.size() > 0)
                void'(intake_q.pop_front());
            accepted = order.held_data;
            tag_port = accepted[`REQ_TAG] >> 12;
            tag_seq  = accepted[`REQ_TAG];
            if (state_flush || order.retire_mode)
                fail("request accepted during a state reset");
            id = next_id;
            next_id = next_id + 1;
            entries[id].port     = tag_port;
            entries[id].seq      = tag_seq;
            entries[id].lookup   = (accepted[`REQ_KIND] != `KIND_NONE);
            entries[id].answered = !entries[id].lookup;
            entries[id].behind   = !entries[id].lookup && (pending_q[tag_port].size() > 0);
            entries[id].egress   = accepted[`REQ_EGRESS];
            entries[id].reason   = accepted[`REQ_REASON];
            entries[id].key      = log_key(accepted);
            answer_cycle[id]     = cycle;
            order_q[tag_port].push_back(id);
            if (entries[id].lookup) begin
                pending_q[tag_port].push_back(id);
                if (!(lookup_valid && lookup_ready))
                    fail("lookup accepted without entering the request FIFO");
                else begin
                    request_q.push_back(id);
                    request_at.push_back(cycle + CROSSING);
                end
            end else if (lookup_valid) begin
                fail("request of kind NONE offered to the request FIFO");
            end
        end else if (lookup_valid && lookup_ready) begin
            fail("request FIFO written without acceptance");
        end
        if (order.held_valid && !order.accept && !rst && !order.retire_mode &&
            !(order.held_lookup && !lookup_ready))
            fail("request stalled without a full request FIFO");
        if (order.room != 8'hFF)
            cover_port_full = cover_port_full + 1;

        // Verdict order output to the sequencer
        if (order_valid && order_ready) begin
            tag_port = order_data[`VER_PORT];
            tag_seq  = order_data[`VER_SEQ];
            if (order_q[tag_port].size() == 0) begin
                fail($sformatf("verdict of port %0d seq %0d without an entry", tag_port, tag_seq));
            end else begin
                id = order_q[tag_port][0];
                if (!entries[id].answered)
                    fail($sformatf("verdict of port %0d seq %0d before its answer", tag_port,
                                   tag_seq));
                record = '0;
                record[`RES_KEY]     = entries[id].key;
                record[`RES_VERDICT] = verdict_of(id);
                if (order_data != record)
                    fail($sformatf("port %0d verdict %h, model %h", tag_port, order_data[23:0],
                                   record[23:0]));
                if (entries[id].behind)
                    cover_none_waited = cover_none_waited + 1;
                if (entries[id].lookup && entries[id].reason != `REASON_STATE_RESET &&
                    cycle - answer_cycle[id] < latency_lookup)
                    latency_lookup = cycle - answer_cycle[id];
                if (!entries[id].lookup && cycle - answer_cycle[id] < latency_none)
                    latency_none = cycle - answer_cycle[id];
                if (tag_port != 3 && hdr_admit[3] == 1'b0)
                    cover_other_during_full = cover_other_during_full + 1;
                if (entries[id].lookup && entries[id].reason == `REASON_STATE_RESET &&
                    entries[id].egress == `EGRESS_DROP)
                    cover_retired = cover_retired + 1;
                void'(order_q[tag_port].pop_front());
                expect_ver.push_back(verdict_of(id));
                if (entries[id].egress == `EGRESS_DROP)
                    expect_log.push_back(log_of(id));
                case (entries[id].egress == `EGRESS_DROP ? entries[id].reason : 4'd15)
                    `REASON_RULE, `REASON_DEFAULT, `REASON_BAD_ACTION:
                        counts[4 * tag_port + 0] = counts[4 * tag_port + 0] + 1;
                    `REASON_NO_STATE, `REASON_FRAGMENT:
                        counts[4 * tag_port + 1] = counts[4 * tag_port + 1] + 1;
                    `REASON_TABLE_FULL, `REASON_LIMITER:
                        counts[4 * tag_port + 2] = counts[4 * tag_port + 2] + 1;
                    4'd15:
                        counts[4 * tag_port + 3] = counts[4 * tag_port + 3] + 1;
                    default: ;
                endcase
            end
        end
        if (order_valid && !order_ready)
            cover_order_stall = cover_order_stall + 1;

        // Progress: an answered head must leave within the watchdog time
        for (p = 0; p < 8; p = p + 1) begin
            if (order_q[p].size() > 0 && entries[order_q[p][0]].answered && !rst)
                head_wait[p] = head_wait[p] + 1;
            else
                head_wait[p] = 0;
            if (order_valid && order_ready && order_data[`VER_PORT] == p)
                head_wait[p] = 0;
            if (head_wait[p] == WATCHDOG)
                fail($sformatf("port %0d head answered but held for %0d cycles", p, WATCHDOG));
        end

        // Sequencer outputs
        if (ver_valid && ver_ready) begin
            if (expect_ver.size() == 0)
                fail("verdict to tx without a model verdict");
            else if (ver_data != expect_ver.pop_front())
                fail($sformatf("verdict to tx %h differs from the model", ver_data));
        end
        if (ver_valid && !ver_ready)
            cover_ver_stall = cover_ver_stall + 1;
        if (log_valid && log_ready) begin
            if (expect_log.size() == 0)
                fail("log record without a model drop");
            else if (log_record != expect_log.pop_front())
                fail($sformatf("log record %h differs from the model", log_record));
        end

        // Admission closes only when the port's entries, counted from the
        // header take to the verdict output, come within the output
        // pipeline's depth of the queue depth
        for (p = 0; p < 8; p = p + 1) begin
            outstanding = engine_q[p].size() + order_q[p].size() +
                          ((req_valid && req_data[`REQ_TAG] >> 12 == p) ? 1 : 0);
            if (!rst && !hdr_admit[p] && outstanding < DEPTH - ADMIT_SLACK)
                fail($sformatf("port %0d admission closed with %0d entries", p, outstanding));
        end

        // Header FIFOs and rule engines
        for (p = 0; p < 8; p = p + 1) begin
            if (hdr_valid[p] && hdr_admit[p] && engine_take[p]) begin
                headers[p] = headers[p] - 1;
                engine_q[p].push_back(make_request(p));
                engine_due[p].push_back(cycle + 2 + $urandom_range(6));
            end
            if (headers[p] < FIFO_DEPTH && chance(header_rate[p]))
                headers[p] = headers[p] + 1;
            take_next[p] = chance(engine_rate) && engine_q[p].size() < 4;
            if (rst) begin
                headers[p]   = 0;
                take_next[p] = 0;
            end
        end
        load      = req_valid && !req_ready;
        load_data = req_data;
        if (!req_valid || req_ready) begin
            q = $urandom_range(7);
            for (p = 0; p < 8 && !load; p = p + 1) begin
                port_of = (p + q) % 8;
                if (engine_q[port_of].size() > 0 && engine_due[port_of][0] <= cycle) begin
                    load      = 1;
                    load_data = engine_q[port_of].pop_front();
                    void'(engine_due[port_of].pop_front());
                end
            end
        end

        // State engine: pop the request FIFO, answer per port in age order
        in_flight = 0;
        for (p = 0; p < 8; p = p + 1)
            in_flight = in_flight + flight_q[p].size();
        if (!fifo_reset && request_q.size() > 0 && request_at[0] <= cycle && in_flight < SLOTS &&
            chance(state_rate)) begin
            id = request_q.pop_front();
            void'(request_at.pop_front());
            flight_q[entries[id].port].push_back(id);
            flight_due[entries[id].port].push_back(cycle + 1 + $urandom_range(state_latency));
        end
        if (!fifo_reset && result_q.size() < FIFO_DEPTH) begin
            q = $urandom_range(7);
            found = 0;
            for (p = 0; p < 8 && !found; p = p + 1) begin
                port_of = (p + q) % 8;
                if (!withhold[port_of] && flight_q[port_of].size() > 0 &&
                    flight_due[port_of][0] <= cycle) begin
                    found = 1;
                    id    = flight_q[port_of].pop_front();
                    if (id < stale_floor) begin
                        id = -1 - id;
                        cover_core_reset_stale = cover_core_reset_stale + 1;
                    end
                    result_q.push_back(id);
                    result_v.push_back(state_answer());
                    result_at.push_back(cycle + CROSSING);
                    void'(flight_due[port_of].pop_front());
                end
            end
        end

        // Result FIFO output, first word fall through
        result_word = {$urandom, $urandom, $urandom, $urandom};
        if (result_q.size() > 0) begin
            id = result_q[0] >= 0 ? result_q[0] : -1 - result_q[0];
            result_word[`RES_KEY]     = entries[id].key;
            result_word[`RES_VERDICT] = {entries[id].port, entries[id].seq, result_v[0], 3'd0};
        end

        // Outputs for the next cycle
        next_res_valid    = !fifo_reset && result_q.size() > 0 && result_at[0] <= cycle;
        next_res_data     = result_word;
        next_lookup_ready = !fifo_reset && request_q.size() < FIFO_DEPTH && chance(fifo_rate);
        next_ver_ready    = chance(ver_rate);
        next_log_ready    = chance(log_rate);
    endtask

    task automatic drive();
        @(posedge clk);
        #1;
        for (p = 0; p < 8; p = p + 1)
            header_count[p] = headers[p][7:0];
        engine_take  = take_next;
        req_valid    = load;
        req_data     = load_data;
        res_valid    = next_res_valid;
        res_data     = next_res_data;
        lookup_ready = next_lookup_ready;
        ver_ready    = next_ver_ready;
        log_ready    = next_log_ready;
    endtask

    // ------------------------------------------------------------------------
    // State reset
    // ------------------------------------------------------------------------

    // The crossing FIFOs enter their reset up to three cycles before the
    // core copy of the state reset, which passes a level synchronizer, and
    // leave it up to one cycle before or after it. Nothing crosses during the
    // lead, so the model empties the FIFOs when the flush starts.
    task automatic start_flush();
        flushes = flushes + 1;
        if (request_q.size() > 0)
            cover_flush_request = cover_flush_request + 1;
        in_flight = 0;
        for (p = 0; p < 8; p = p + 1)
            in_flight = in_flight + flight_q[p].size();
        if (in_flight > 0)
            cover_flush_flight = cover_flush_flight + 1;
        if (result_q.size() > 0)
            cover_flush_result = cover_flush_result + 1;
        for (p = 0; p < 8; p = p + 1) begin
            found = 0;
            for (q = 0; q < order_q[p].size(); q = q + 1) begin
                id = order_q[p][q];
                if (entries[id].lookup && !entries[id].answered)
                    found = 1;
                else if (found && !entries[id].lookup)
                    cover_flush_none_behind = cover_flush_none_behind + 1;
            end
            while (pending_q[p].size() > 0) begin
                id = pending_q[p].pop_front();
                entries[id].answered = 1;
                entries[id].egress   = `EGRESS_DROP;
                entries[id].reason   = inject_error ? `REASON_LIMITER : `REASON_STATE_RESET;
            end
            flight_q[p]   = {};
            flight_due[p] = {};
        end
        request_q    = {};
        request_at   = {};
        result_q     = {};
        result_v     = {};
        result_at    = {};
        fifo_reset   = 1;
        state_flush  = 1'b1;
        res_valid    = 1'b0;
        lookup_ready = 1'b0;
    endtask

    // A stale result stands for one in flight before a core reset: it names
    // a lookup that no longer waits. It is offered in the first cycle after
    // the flush.
    integer stale_id;
    integer step;

    task automatic run_flush(input integer lead, input integer length,
                             input integer release_offset, input bit stale_after);
        fifo_reset = 1;
        for (step = 0; step < lead; step = step + 1) begin
            @(negedge clk);
            cycle = cycle + 1;
            model_step();
            drive();
        end
        start_flush();
        for (step = 1; step <= length; step = step + 1) begin
            @(negedge clk);
            cycle = cycle + 1;
            fifo_reset = (step < length - 1) || (step == length - 1 && release_offset >= 0) ||
                         (step == length && release_offset > 0);
            if (step == length) begin
                stale_id = -1;
                for (p = 0; p < 8; p = p + 1)
                    for (q = 0; q < order_q[p].size(); q = q + 1)
                        if (entries[order_q[p][q]].lookup)
                            stale_id = order_q[p][q];
                if (stale_after && stale_id >= 0) begin
                    result_q.push_front(-1 - stale_id);
                    result_v.push_front({`EGRESS_DEFAULT, `REASON_NONE});
                    result_at.push_front(cycle);
                    cover_first_cycle_result = cover_first_cycle_result + 1;
                end
            end
            model_step();
            drive();
            if (step == length)
                state_flush = 1'b0;
        end
        if (release_offset > 0) begin
            @(negedge clk);
            cycle = cycle + 1;
            fifo_reset = 0;
            model_step();
            drive();
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // A core reset flushes the header and crossing FIFOs and the sequencer's
    // output, but the state engine keeps its lookups and answers them after
    // the reset. Those answers must be discarded. Counts taken before the
    // reset stay.
    task automatic run_core_reset(input integer length);
        rst = 1'b1;
        intake_q = {};
        for (p = 0; p < 8; p = p + 1) begin
            order_q[p]    = {};
            pending_q[p]  = {};
            engine_q[p]   = {};
            engine_due[p] = {};
            headers[p]    = 0;
            header_count[p] = 8'd0;
        end
        stale_floor  = next_id;
        load         = 0;
        req_valid    = 1'b0;
        expect_ver   = {};
        expect_log   = {};
        hold_valid   = 0;
        request_q    = {};
        request_at   = {};
        result_q     = {};
        result_v     = {};
        result_at    = {};
        fifo_reset   = 1;
        res_valid    = 1'b0;
        lookup_ready = 1'b0;
        engine_take  = 8'd0;
        repeat (length) begin
            @(negedge clk);
            cycle = cycle + 1;
            model_step();
            drive();
        end
        rst        = 1'b0;
        fifo_reset = 0;
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic run_cycles(input integer count);
        repeat (count) begin
            @(negedge clk);
            cycle = cycle + 1;
            model_step();
            drive();
        end
    endtask

    task automatic set_traffic(input integer rate, input integer none, input integer latency);
        for (p = 0; p < 8; p = p + 1) begin
            header_rate[p]  = rate;
            none_percent[p] = none;
            withhold[p]     = 0;
        end
        state_latency = latency;
    endtask

    integer drained;
    integer round;

    initial begin
        inject_error = $test$plusargs("inject_error");
        errors = 0;
        cycle  = 0;
        next_id = 0;
        hold_valid = 0;
        fifo_reset = 0;
        flushes = 0;
        cover_none_waited = 0; cover_other_during_full = 0; cover_port_full = 0;
        cover_flush_request = 0; cover_flush_flight = 0; cover_flush_result = 0;
        cover_flush_none_behind = 0; cover_retired = 0; cover_stale_dropped = 0;
        cover_first_cycle_result = 0; cover_order_stall = 0; cover_ver_stall = 0;
        cover_core_reset_stale = 0;
        latency_lookup = 1000000;
        latency_none   = 1000000;
        stale_floor = 0;
        for (p = 0; p < 32; p = p + 1)
            counts[p] = 0;
        for (p = 0; p < 8; p = p + 1) begin
            header_count[p] = 8'd0;
            headers[p]      = 0;
            head_wait[p]    = 0;
            next_seq[p]     = $urandom;
        end
        engine_take  = 8'd0;
        engine_rate  = 60;
        fifo_rate    = 80;
        state_rate   = 60;
        ver_rate     = 80;
        log_rate     = 50;
        set_traffic(8, 40, 40);

        rst          = 1'b1;
        state_flush  = 1'b0;
        req_valid    = 1'b0;
        req_data     = '0;
        lookup_ready = 1'b0;
        res_valid    = 1'b0;
        res_data     = '0;
        ver_ready    = 1'b0;
        log_ready    = 1'b0;
        snapshot     = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;

        // Mixed traffic on every port
        run_cycles(20000);

        // Port 3 gets no answers and fills its order queue
        set_traffic(8, 40, 40);
        header_rate[3]  = 30;
        none_percent[3] = 20;
        withhold[3]     = 1;
        run_cycles(6000);
        withhold[3] = 0;
        run_cycles(3000);

        // State resets with lookups in every stage and NONE entries behind
        set_traffic(10, 30, 120);
        for (round = 0; round < 12; round = round + 1) begin
            run_cycles(300 + $urandom_range(900));
            withhold[round % 8] = (round % 3 == 0);
            run_flush($urandom_range(3), 4 + $urandom_range(60), integer'($urandom_range(2)) - 1,
                      round % 2 == 0);
            withhold[round % 8] = 0;
        end

        // A state reset while port 3 is full
        set_traffic(8, 40, 40);
        header_rate[3]  = 30;
        withhold[3]     = 1;
        run_cycles(4000);
        run_flush(3, 20, 0, 1);
        withhold[3] = 0;
        run_cycles(3000);

        // Core resets with lookups in the state engine
        set_traffic(10, 30, 150);
        for (round = 0; round < 4; round = round + 1) begin
            run_cycles(1500 + $urandom_range(500));
            run_core_reset(8 + $urandom_range(20));
        end
        run_cycles(2000);

        // Heavy back-pressure from the verdict FIFO
        set_traffic(12, 50, 30);
        for (round = 0; round < 10; round = round + 1) begin
            ver_rate = 0;
            run_cycles(400);
            ver_rate = 90;
            run_cycles(400);
        end
        ver_rate = 80;

        // Drain
        set_traffic(0, 40, 20);
        drained = 0;
        while (!drained && cycle < 400000) begin
            run_cycles(100);
            drained = (expect_ver.size() == 0) && (expect_log.size() == 0) && !req_valid &&
                      !ver_valid && !order_valid;
            for (p = 0; p < 8; p = p + 1)
                if (order_q[p].size() != 0 || engine_q[p].size() != 0 || header_count[p] != 0)
                    drained = 0;
        end
        if (!drained)
            fail("queues did not drain");
        run_cycles(10);
        if (hdr_admit != 8'hFF)
            fail($sformatf("credits not returned, admit %b", hdr_admit));

        // Counters
        @(posedge clk);
        #1;
        snapshot = 1'b1;
        @(posedge clk);
        #1;
        snapshot = 1'b0;
        repeat (4) @(posedge clk);
        for (p = 0; p < 32; p = p + 1)
            if (counters_held[32*p +: 32] != counts[p][31:0])
                fail($sformatf("counter %0d of port %0d is %0d, model %0d", p % 4, p / 4,
                               counters_held[32*p +: 32], counts[p]));

        // Coverage
        $display("entries %0d, flushes %0d", next_id, flushes);
        $display("least cycles to the sequencer: result %0d, request of kind NONE %0d",
                 latency_lookup, latency_none);
        $display("cover none_waited %0d other_during_full %0d port_full %0d",
                 cover_none_waited, cover_other_during_full, cover_port_full);
        $display("cover flush_request %0d flush_flight %0d flush_result %0d none_behind %0d",
                 cover_flush_request, cover_flush_flight, cover_flush_result,
                 cover_flush_none_behind);
        $display("cover retired %0d stale_dropped %0d first_cycle_result %0d",
                 cover_retired, cover_stale_dropped, cover_first_cycle_result);
        $display("cover order_stall %0d ver_stall %0d core_reset_stale %0d", cover_order_stall,
                 cover_ver_stall, cover_core_reset_stale);
        if (cover_none_waited == 0 || cover_other_during_full == 0 || cover_port_full == 0 ||
            cover_flush_request == 0 || cover_flush_flight == 0 || cover_flush_result == 0 ||
            cover_flush_none_behind == 0 || cover_retired == 0 || cover_stale_dropped == 0 ||
            cover_first_cycle_result == 0 || cover_order_stall == 0 || cover_ver_stall == 0 ||
            cover_core_reset_stale == 0)
            fail("a scenario was not reached");

        if (errors == 0)
            $display("PASS tb_verdict_order");
        else
            $display("FAIL tb_verdict_order: %0d errors", errors);
        $finish;
    end

endmodule
