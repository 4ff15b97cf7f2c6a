include = ["signoff/correlator.limits.toml", "signoff/correlator_common.toml"]
design = "$copy/design.json"

# sign-off's bench on a copy of release 2.3's RTL that carries one mutant
# survivor as a source edit (make check-activity-survivors), run only as
# signoff run signoff/correlator_survivor.toml -D copy=FOLDER --only bench
[vars]
copy = "build/survivors/search_maximum_active"
