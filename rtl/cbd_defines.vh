// Sizing shared by the top and the rank partition
`ifndef CBD_DEFINES_VH
`define CBD_DEFINES_VH

// Sorted list length and match table entries (16 to 48)
`define CBD_LIST_DEPTH 48

`endif
