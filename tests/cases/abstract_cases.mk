# ============================================================================
# abstract_cases.mk : outline of the abstract check's test cases
# ============================================================================

# The kept abstracts and tests/cases/abstract_pins.def were written on the
# outline of releases 1.1 to 1.3, so they are judged against it rather than
# against the outline of flow/config.mk.
export DIE_WIDTH  = 203.04
export DIE_HEIGHT = 126.9
