# Project checks on the placed and routed levels
