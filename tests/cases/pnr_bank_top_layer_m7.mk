include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/bank/config.mk

# a partition routed above its top layer
export MAX_ROUTING_LAYER = M7
