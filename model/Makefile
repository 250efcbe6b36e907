# ----------------------------------------------------------------------------
# Makefile
# Murphi models of the credit messages and queue pipeline
# ----------------------------------------------------------------------------

MODEL_BUILD   ?= $(abspath ../build/model)
MODEL_THREADS ?= 4
POSITIONS     := 0 1 2 3 4 5 6 7
RUN           := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) ./run_model.sh

# Each verifier takes all its threads, so the runs go one at a time
.NOTPARALLEL:

.PHONY: all credit credit-eco pipeline clean

all: credit credit-eco pipeline

credit:
	$(RUN) credit_messages credit_messages

credit-eco:
	$(RUN) credit_messages_eco credit_messages \
	  SKIP_HOLDS_POINTERS=true SKIP_RESTARTS_WAIT=false

pipeline: $(addprefix pipeline-,$(POSITIONS))

pipeline-%:
	$(RUN) queue_pipeline_c$* queue_pipeline POSITION=$*

clean:
	rm -rf $(MODEL_BUILD)
