// ============================================================================
// proof.vh
// Header credit invariant of one verdict_order port
// ============================================================================

`ifdef FORMAL
            // Requests in flight from rule_engines, reset with the core
            reg  [POINTER+1:0] inflight;
            wire [POINTER-1:0] queue   = order_write - order_read;
            reg                started = 1'b0;

            always @(posedge clk or posedge rst)
                if (rst)
                    inflight <= {(POINTER+2){1'b0}};
                else
                    inflight <= inflight + taken - accept_here;

            always @(posedge clk)
                started <= 1'b1;

            // rule_engines takes a header only while it is admitted and sends
            // at most one request for each header it took.
            always @(*) begin
                if (!started)
                    assume (rst);
                if (req_valid && req_port == PORT_ID)
                    assume (inflight != 0);

                if (!rst) begin
                    assert (admit == (credits != 0));
                    assert (!(req_valid && req_port == PORT_ID) || room[p]);
`ifndef EXTRA_CREDIT
                    assert ({4'd0, credits} + {2'd0, inflight} + {4'd0, queue} + issued_last[p]
                            == QUEUE_FULL);
`ifdef PLANTED
                    assert (!full || (issued_last[p] && queue == QUEUE_FULL - 1'b1));
`else
                    assert (full == (queue == QUEUE_FULL));
`endif
`endif
                end
            end
`endif
