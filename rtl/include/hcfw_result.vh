// ============================================================================
// hcfw_result.vh
// Result record, state to core, with drop-log fields
// ============================================================================

`ifndef HCFW_RESULT_VH
`define HCFW_RESULT_VH

`include "hcfw_defs.vh"

// The state engine copies key bits 103:0 of the request, in their inside and
// outside order, beside the verdict. The drop log turns them back into source
// and destination from the role of the ingress port.
`define RES_WIDTH           128
`define RES_KEY             127:24
`define RES_PROTOCOL        127:120
`define RES_INSIDE_ADDR     119:88
`define RES_OUTSIDE_ADDR    87:56
`define RES_INSIDE_PORT     55:40
`define RES_OUTSIDE_PORT    39:24
`define RES_VERDICT         23:0

`endif
