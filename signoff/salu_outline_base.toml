# ==============================================================================
# salu_outline_base.toml  --  release 1.0's outline: nothing beyond the limits
# ==============================================================================
# The locked outline goals (die area and aspect) hold release 1.0's outline
# as they stand.
