`define RAYS 25
`define SLOT_BITS 5
