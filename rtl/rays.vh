`define RAYS 32
`define SLOT_BITS 5
