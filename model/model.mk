# Murphi models of the map pipeline and the register bridge

MODEL_OUT := build/model

MAP_BROKEN := 1 2 3 4 5 6 7 8 9 10
BRIDGE_BROKEN := 1 2 3 4

# Check both models; either failing fails the target
model:
	bash model/check.sh model/map_pipeline.m $(MODEL_OUT)
	bash model/check.sh model/register_bridge.m $(MODEL_OUT)

# Every broken variant must be caught
model-selftest:
	for variant in $(MAP_BROKEN); do bash model/check.sh model/map_pipeline.m $(MODEL_OUT) $$variant fail; done
	for variant in $(BRIDGE_BROKEN); do bash model/check.sh model/register_bridge.m $(MODEL_OUT) $$variant fail; done

.PHONY: model model-selftest
