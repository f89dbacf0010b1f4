# goals of the 150 MHz grade on the placed design: none of its own, since the period needs routed timing
