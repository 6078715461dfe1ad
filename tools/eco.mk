# a job between two netlists, which carry no stage hints for each other; $(1): folder of the job
equiv_job_no_hints = sed -i '/^hints:/d' $(1)/job.yaml
