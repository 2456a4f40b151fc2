# Extraction of a routed database

tlc_eco_extract $::env(ECO_SPEF)
