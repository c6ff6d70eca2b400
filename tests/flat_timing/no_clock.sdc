# An input made to fail the flat-timing check: no clock, so that no path is
# timed at either corner.
