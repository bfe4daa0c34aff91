# Bad flow settings: signals allowed on met5

export MAX_ROUTING_LAYER = met5
