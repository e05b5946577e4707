"""Reference model of the skew correction block."""
