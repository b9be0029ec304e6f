# Signal layers one too high
export MAX_ROUTING_LAYER = Metal6
