# unit benches of the RTL units

.PHONY: units units-frontend units-periphery units-engine

units: units-frontend units-periphery units-engine

units-frontend:
	$(MAKE) -C tests/units/frontend test

units-periphery:
	$(MAKE) -C tests/units/periphery

units-engine:
	$(MAKE) -C tests/units/engine
