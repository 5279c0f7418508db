// Build configuration

// Complex taps per butterfly filter (2 or 3)
`define WALNUT_TAPS 2
