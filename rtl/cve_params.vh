// Samples evaluated per cycle per cascade: 4, 8 or 16
`ifndef CVE_SAMPLES
`define CVE_SAMPLES 4
`endif
