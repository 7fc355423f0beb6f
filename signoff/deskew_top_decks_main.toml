# The kit's extra rules take over two hours on the top's 5 mm2, so the main rules alone are run here, as the
# command does for a release of over 10,000 cells. The whole deck is run by -D decks=full.
[decks]
extra_rules = false
