# Clock tree stage: not used yet; the flow ends at placement for now.
