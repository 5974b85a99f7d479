// Item field positions

localparam ITEM_KEY    = 0;    // [63:0]    key
localparam ITEM_TAG    = 64;   // [79:64]   key tag, hash bits 23:8
localparam ITEM_BUCKET = 80;   // [87:80]   bucket, hash bits 7:0
localparam ITEM_TS     = 88;   // [119:88]  timestamp
localparam ITEM_BOUND  = 120;  // [151:120] timestamp minus WINDOW, mod 2^32
localparam ITEM_ATTR   = 152;  // [167:152] attribute
localparam ITEM_PROBE  = 168;  // [170:168] bit k-1: the event probes node k
localparam ITEM_GVALID = 171;  // [174:171] group slot valid bits, slot 0 oldest; need not be contiguous
localparam ITEM_GSTART = 175;  // [302:175] group slot start timestamps, slot i at 175+32*i
localparam ITEM_FINAL  = 303;  // the group is a set of matches
localparam ITEM_W      = 304;
