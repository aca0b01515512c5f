BUILD ?= ../build/model

model:
	./run.sh $(BUILD)

.PHONY: model
