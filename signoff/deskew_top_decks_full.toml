# the kit's main and extra rules
[decks]
extra_rules = true
