// Field offsets of the CANDIDATE and TRACK records of the track finder.
`ifndef MTF_TRACK_VH
`define MTF_TRACK_VH

// CANDIDATE, entry k of a flat list
`define CAND_WIDTH 25
`define CAND_VALID(k)    ((k)*25 + 24)
`define CAND_NEIGHBOR(k) ((k)*25 + 23)
`define CAND_PHI(k)      ((k)*25 + 22) -: 15
`define CAND_ORIGIN(k)   ((k)*25 + 22) -: 3
`define CAND_PHI12(k)    ((k)*25 + 19) -: 12
`define CAND_BEND(k)     ((k)*25 + 7) -: 5
`define CAND_QUALITY(k)  ((k)*25 + 2) -: 3
`define CAND_ROAD(k)     ((k)*25 + 7) -: 8

// TRACK, record t of a pass: rank fields, fit inputs, key, crossing offset and valid bit.
// Station s = 1..4. Bits 16 to 0 are the rank fields.
`define TRACK_WIDTH 113
`define TRACK_RANK_WIDTH 17
`define TRACK_MODE(t)        ((t)*113 + 3) -: 4
`define TRACK_SIGN(t)        ((t)*113 + 4)
`define TRACK_DELTA12(t)     ((t)*113 + 12) -: 8
`define TRACK_DELTA23(t)     ((t)*113 + 16) -: 4
`define TRACK_TYPE(t)        ((t)*113 + 17)
`define TRACK_PRESENT(t, s)  ((t)*113 + 17 + (s))
`define TRACK_PHI(t, s)      ((t)*113 + 21 + 15*(s)) -: 15
`define TRACK_BEND(t, s)     ((t)*113 + 81 + 5*(s)) -: 5
`define TRACK_PRESENT_ALL(t) ((t)*113 + 21) -: 4
`define TRACK_PHI_ALL(t)     ((t)*113 + 81) -: 60
`define TRACK_BEND_ALL(t)    ((t)*113 + 101) -: 20
`define TRACK_KEY(t)         ((t)*113 + 109) -: 8
`define TRACK_STATIONS(t)    ((t)*113 + 109) -: 3
`define TRACK_D(t)           ((t)*113 + 111) -: 2
`define TRACK_VALID(t)       ((t)*113 + 112)

`endif
