# Proofs of release 2.2's clock gates and valid-qualified loads against RTL 2 (formal/README.rst)

.PHONY: proofs

FORMAL_OUT ?= build/formal
# Each run takes one core, and the longest takes about half a minute.
FORMAL_JOBS ?= 2

# Every proof must pass and every broken copy must fail from reset. The summary gives each run's time.
proofs:
	python3 formal/run_proofs.py --out $(FORMAL_OUT) --jobs $(FORMAL_JOBS)
