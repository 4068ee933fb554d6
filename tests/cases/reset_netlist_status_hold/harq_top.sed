# status_overflow register fed from its own output, so it keeps its power-up value
/\\status_overflow\$/,/);/s/\.D([^)]*)/.D(status_overflow)/
