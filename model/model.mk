# MODEL CHECKING AND REFERENCE MODEL

MODEL_BUILD := build/model
MODEL_CHECK := model/murphi/check.sh

.PHONY: model model-messages model-pipeline model-ref

model: model-messages model-pipeline

# message model, design and rejected rules
model-messages:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur not installed (apt package rumur)"; exit 1; }
	$(MODEL_CHECK) model/murphi/messages.m 0 "" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 1 "deficit below quantum plus one largest packet" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 2 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 3 "receiver buffer never overdrawn" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 4 "descriptor for a QP with nothing posted" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 5 "QP in at most one list place" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/messages.m 6 "every QP drains" $(MODEL_BUILD)

# pipeline model: collisions on one lane of three QPs, then the other lanes
# with two QPs for the enqueue wait and the write-back bound
model-pipeline:
	@command -v rumur > /dev/null || { echo "FAIL model: rumur not installed (apt package rumur)"; exit 1; }
	$(MODEL_CHECK) model/murphi/pipeline.m 0 "" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 0 "" $(MODEL_BUILD) others QPS=2 OTHER_LANES=1
	$(MODEL_CHECK) model/murphi/pipeline.m 1 "write-back buffer holds at most one copy of a QP" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 2 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 3 "store list well formed" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 4 "enqueue waits without bound" $(MODEL_BUILD) others QPS=2 OTHER_LANES=1 WAIT_BOUND=16
	$(MODEL_CHECK) model/murphi/pipeline.m 5 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 6 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 7 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 8 "bytes conserved" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 9 "write-back buffer overflow" $(MODEL_BUILD) others QPS=2 OTHER_LANES=1
	$(MODEL_CHECK) model/murphi/pipeline.m 10 "write-back buffer overflow" $(MODEL_BUILD) others QPS=2 OTHER_LANES=1
	$(MODEL_CHECK) model/murphi/pipeline.m 11 "enqueue waits without bound" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 12 "picked lane still requests with the same head" $(MODEL_BUILD)
	$(MODEL_CHECK) model/murphi/pipeline.m 13 "held return overtakes only a recent append" $(MODEL_BUILD)

model-ref:
	python3 -m pytest -q -p no:cacheprovider model/test_wateree_ref.py
